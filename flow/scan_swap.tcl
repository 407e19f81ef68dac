source flow/setup.tcl
open_design floorplan
source_hook scan_swap

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# Each plain flip-flop becomes the scan flip-flop of the same edge, drive and threshold.
# Only QN types have a scan twin, so a Q type or one with an asynchronous pin stops the run.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
        continue
    }
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> edge drive vt]} {
        error "[$inst getName] is a [$master getName], which has no scan twin"
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan flip-flops: $swapped"

save_checkpoint scan_swap
