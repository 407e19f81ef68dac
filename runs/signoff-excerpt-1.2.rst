=========================
Sign-off report excerpts
=========================

Lines from the reports of run 26, the release run of 1.2 (commit fcd69be), sign-off command 1.6d, verdict PASS. This file is written by scripts/signoff_excerpt.py (make excerpt) and is not edited by hand. Slacks are in ns.

Setup, func mode at SS
======================

Three worst paths of core_clk:

.. table::

   =====================================  ========================================  =======
   startpoint                             endpoint                                  slack  
   =====================================  ========================================  =======
   u_solver.fma.product_low_1[1]$_DFF_P_  u_solver.fma.magnitude_2[72]$_DFF_P_      +0.0493
   u_basis_gen.order5_low_q[8]$_DFF_P_    u_basis_gen.order5_product_q[27]$_DFF_P_  +0.0499
   u_basis_gen.order7_low_i[8]$_DFF_P_    u_basis_gen.order7_product_i[27]$_DFF_P_  +0.0512
   =====================================  ========================================  =======

Data path of the worst one, from the launching clock pin:

::

                       0.0361    0.0004    0.2517 ^ u_solver.fma.product_low_1[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        4    3.0082    0.0497    0.0811    0.3328 ^ u_solver.fma.product_low_1[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        3    3.0066    0.0229    0.0545    0.3872 v u_solver._13943_/Y (XNOR2x2_ASAP7_75t_L)
        2    3.0507    0.0489    0.0291    0.4164 ^ u_solver._15719_/Y (NAND2x1_ASAP7_75t_L)
        3    1.7448    0.0472    0.0324    0.4487 v u_solver._15720_/CON (FAx1_ASAP7_75t_L)
        3    2.1512    0.0185    0.0405    0.4893 v u_solver._15721_/Y (AO21x2_ASAP7_75t_L)
        3    2.1580    0.0348    0.0225    0.5118 ^ u_solver._15724_/Y (AOI21x1_ASAP7_75t_L)
        3    1.5235    0.0223    0.0165    0.5282 v u_solver._15730_/Y (OAI21x1_ASAP7_75t_L)
        3    2.0786    0.0247    0.0356    0.5638 v u_solver._15731_/Y (AO32x1_ASAP7_75t_SL)
        3    1.9882    0.0278    0.0403    0.6041 v u_solver._15735_/Y (OA331x1_ASAP7_75t_SL)
        3    2.8444    0.0290    0.0552    0.6593 v u_solver._15739_/Y (OA331x2_ASAP7_75t_L)
        3    2.2210    0.0374    0.0252    0.6845 ^ u_solver._15742_/Y (OAI21x1_ASAP7_75t_L)
        2    1.3078    0.0214    0.0278    0.7123 ^ u_solver._15754_/Y (AO21x1_ASAP7_75t_L)
        3    2.6149    0.0221    0.0299    0.7422 ^ u_solver._15769_/Y (AO21x2_ASAP7_75t_L)
        3    3.1610    0.0327    0.0210    0.7633 v u_solver._15774_/Y (AOI21x1_ASAP7_75t_L)
        3    2.2106    0.0380    0.0255    0.7888 ^ u_solver._15779_/Y (OAI21x1_ASAP7_75t_L)
        3    1.7615    0.0247    0.0177    0.8065 v u_solver._15785_/Y (AOI21x1_ASAP7_75t_L)
        5    4.7940    0.0304    0.0403    0.8468 v u_solver._15815_/Y (OA21x2_ASAP7_75t_L)
        8    6.1423    0.0351    0.0467    0.8936 v u_solver._18558_/Y (OA21x2_ASAP7_75t_L)
        4    2.1113    0.0236    0.0389    0.9324 v u_solver._18866_/Y (AND5x1_ASAP7_75t_L)
        2    1.0740    0.0199    0.0388    0.9713 v u_solver._18873_/Y (AO32x1_ASAP7_75t_L)
        1    0.4096    0.0120    0.0106    0.9819 ^ u_solver._18874_/Y (INVx1_ASAP7_75t_L)
        1    0.5566    0.0162    0.0262    1.0081 ^ u_solver._18875_/Y (AO32x1_ASAP7_75t_L)
        1    0.5640    0.0091    0.0208    1.0289 ^ hold10760/Y (BUFx2_ASAP7_75t_L)
                       0.0091    0.0000    1.0289 ^ u_solver.fma.magnitude_2[72]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           1.0289   data arrival time

Worst setup slack of each unit over every timed endpoint:

.. table::

   =================  ========  =================================================
   unit               slack     endpoint                                         
   =================  ========  =================================================
   ``u_solver``       +0.0493   u_solver.fma.magnitude_2[72]$_DFF_P_/D           
   ``u_basis_gen``    +0.0499   u_basis_gen.order5_product_q[27]$_DFF_P_/D       
   ``lanes[k]``       +0.0550   lanes[0].u_mac_lane.bank_write_data[55]$_DFF_P_/D
   ``u_job_arbiter``  +0.0977   u_job_arbiter.capture_count[31]$_SDFFE_PP0P_/D   
   ``u_reg_file``     +0.1059   u_reg_file.dropped[22]$_SDFF_PP0_/D              
   ``u_capture``      +0.2092   u_capture.ram[1].u_ram.u_macro/addr_in[0]        
   ``u_crossbar``     +0.2604   u_crossbar.sample[5]$_SDFFE_PP0P_/D              
   ``top level``      +0.3050   coef_i[8]                                        
   ``u_reg_bridge``   +0.4292   u_reg_bridge.u_request_gate.u_icg/ENA            
   ``u_core_reset``   +0.5356   u_core_reset.stage[0]$_DFF_P_/D                  
   ``u_reg_port``     +0.7076   u_reg_port.reg_error$_SDFFE_PP0P_/D              
   ``u_reg_reset``    +0.7641   u_reg_reset.stage[0]$_DFF_P_/D                   
   =================  ========  =================================================

Hold, func mode at FF
=====================

Worst path of core_clk: u_capture.pair_in[3]$_DFF_P_ to u_capture.ram[1].u_ram.u_macro, slack +0.0083. A path that ends or starts at an SRAM macro rests on its typical-only timing view and is an estimate.

Static IR drop
==============

::

   VDD
   Worstcase voltage: 6.86e-01 V
   Worstcase IR drop: 1.44e-02 V
   Percentage drop  : 2.06 %
   worst pin: lanes[1].u_mac_lane.u_bank.u_macro/VDD on M1 at (101.0440, 62.3040) um, 0.6856 V
   VSS
   Worstcase voltage: 1.75e-02 V
   Worstcase IR drop: 1.75e-02 V
   Percentage drop  : 2.50 %
   worst pin: lanes[0].u_mac_lane.u_bank.u_macro/VSS on M1 at (86.0440, 61.9200) um, 0.0175 V
