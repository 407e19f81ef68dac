=========================
Sign-off report excerpts
=========================

Lines from the reports of run 19 (commit fc7bda0), release 1.0 layout, sign-off command 1.6d, verdict PASS. This file is written by scripts/signoff_excerpt.py (make excerpt) and is not edited by hand. Slacks are in ns.

Setup, func mode at SS
======================

Three worst paths of core_clk:

.. table::

   =================================================  ========================================  =======
   startpoint                                         endpoint                                  slack  
   =================================================  ========================================  =======
   u_basis_gen.power6[2]$_DFF_P_                      u_basis_gen.order7_low_q[19]$_DFF_P_      +0.0224
   lanes[0].u_mac_lane.u_bank.read_data[2]$_DFFE_PP_  lanes[0].u_mac_lane.saturated$_SDFF_PP0_  +0.0234
   u_basis_gen.order7_low_i[8]$_DFF_P_                u_basis_gen.order7_product_i[27]$_DFF_P_  +0.0240
   =================================================  ========================================  =======

Data path of the worst one, from the launching clock pin:

::

                       0.0322    0.0017    0.2402 ^ u_basis_gen.power6[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        3    2.5492    0.0445    0.0770    0.3172 ^ u_basis_gen.power6[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       30   19.4545    0.0840    0.0601    0.3774 ^ rebuffer597/Y (BUFx3_ASAP7_75t_L)
       25   14.7696    0.0820    0.0566    0.4340 v u_basis_gen._11414_/Y (INVx2_ASAP7_75t_L)
       22   14.7205    0.0809    0.0972    0.5312 v u_basis_gen._11438_/Y (OA33x2_ASAP7_75t_L)
        1    1.6152    0.0298    0.0683    0.5995 v u_basis_gen._11457_/Y (OA332x1_ASAP7_75t_L)
        1    1.5154    0.0647    0.0380    0.6375 ^ u_basis_gen._11458_/CON (FAx1_ASAP7_75t_L)
        1    1.8492    0.0539    0.0399    0.6774 v u_basis_gen._11483_/CON (FAx1_ASAP7_75t_L)
        1    0.6449    0.0493    0.0242    0.7016 ^ u_basis_gen._11483_/SN (FAx1_ASAP7_75t_L)
        1    1.5054    0.0251    0.0196    0.7212 v u_basis_gen._11484_/Y (INVx1_ASAP7_75t_L)
        1    1.5344    0.0742    0.0368    0.7580 ^ u_basis_gen._11485_/CON (FAx1_ASAP7_75t_L)
        1    0.6404    0.0408    0.0212    0.7792 v u_basis_gen._11485_/SN (FAx1_ASAP7_75t_L)
        1    1.9522    0.0338    0.0254    0.8047 ^ u_basis_gen._11486_/Y (INVx1_ASAP7_75t_L)
        1    1.8352    0.0540    0.0347    0.8394 v u_basis_gen._11488_/CON (FAx1_ASAP7_75t_L)
        2    2.4999    0.0883    0.0527    0.8921 ^ u_basis_gen._11519_/CON (FAx1_ASAP7_75t_L)
        2    2.1128    0.0365    0.0237    0.9158 v u_basis_gen._11534_/Y (AOI21x1_ASAP7_75t_L)
        3    1.9483    0.0174    0.0356    0.9514 v u_basis_gen._11559_/Y (OA21x2_ASAP7_75t_L)
        2    1.5623    0.0150    0.0317    0.9832 v u_basis_gen._11606_/Y (OA21x2_ASAP7_75t_L)
        2    1.5237    0.0146    0.0298    1.0129 v u_basis_gen._11613_/Y (OR2x2_ASAP7_75t_L)
        2    2.5292    0.0387    0.0234    1.0364 ^ u_basis_gen._11614_/Y (NAND2x1_ASAP7_75t_L)
        1    0.5703    0.0200    0.0271    1.0635 ^ u_basis_gen._11618_/Y (XNOR2x1_ASAP7_75t_L)
                       0.0200    0.0000    1.0635 ^ u_basis_gen.order7_low_q[19]$_DFF_P_/D (SDFHx2_ASAP7_75t_L)
                                           1.0635   data arrival time

Worst setup slack of each unit over every timed endpoint:

.. table::

   =================  ========  ==============================================
   unit               slack     endpoint                                      
   =================  ========  ==============================================
   ``u_basis_gen``    +0.0224   u_basis_gen.order7_low_q[19]$_DFF_P_/D        
   ``lanes[k]``       +0.0234   lanes[0].u_mac_lane.saturated$_SDFF_PP0_/D    
   ``u_solver``       +0.0369   u_solver.fma.magnitude_2[63]$_DFF_P_/D        
   ``u_reg_file``     +0.0582   u_reg_file.dropped[31]$_SDFF_PP0_/D           
   ``u_job_arbiter``  +0.0726   u_job_arbiter.output_count[30]$_SDFFE_PP0P_/D 
   ``u_capture``      +0.1880   u_capture.ram[0].u_ram.u_macro/addr_in[4]     
   ``u_crossbar``     +0.2444   u_crossbar.lane_path[5].select_a1[0]$_DFF_P_/D
   ``top level``      +0.3057   coef_valid                                    
   ``u_reg_bridge``   +0.4917   u_reg_bridge.abandoned$_SDFFE_PP0P_/D         
   ``u_core_reset``   +0.5446   u_core_reset.stage[0]$_DFF_P_/D               
   ``u_reg_port``     +0.7002   u_reg_port.reg_error$_SDFFE_PP0P_/D           
   ``u_reg_reset``    +0.7708   u_reg_reset.stage[0]$_DFF_P_/D                
   =================  ========  ==============================================

Hold, func mode at FF
=====================

Worst path of core_clk: u_capture.pair_in[39]$_DFF_P_ to u_capture.ram[1].u_ram.u_macro, slack +0.0058. A path that ends or starts at an SRAM macro rests on its typical-only timing view and is an estimate.

Static IR drop
==============

::

   VDD
   Worstcase voltage: 6.84e-01 V
   Worstcase IR drop: 1.59e-02 V
   Percentage drop  : 2.27 %
   worst pin: lanes[5].u_mac_lane.u_bank.u_macro/VDD on M1 at (161.0440, 62.3040) um, 0.6841 V
   VSS
   Worstcase voltage: 1.91e-02 V
   Worstcase IR drop: 1.91e-02 V
   Percentage drop  : 2.73 %
   worst pin: lanes[0].u_mac_lane.u_bank.u_macro/VSS on M1 at (86.0440, 61.9200) um, 0.0191 V
