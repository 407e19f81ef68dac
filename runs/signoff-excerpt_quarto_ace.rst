=========================
Sign-off report excerpts
=========================

Lines from the reports of run 29, the record run of 1.3 (layouts of commit 8cca7f0), sign-off command 1.6d, verdict PASS. This file is written by scripts/signoff_excerpt.py (make excerpt) and is not edited by hand. Slacks are in ns.

Setup, func mode at SS
======================

Three worst paths of core_clk:

.. table::

   ====================================  ========================================  =======
   startpoint                            endpoint                                  slack  
   ====================================  ========================================  =======
   u_basis_gen.power6[2]$_DFF_P_         u_basis_gen.order7_low_i[19]$_DFF_P_      +0.0321
   u_basis_gen.order5_high_q[0]$_DFF_P_  u_basis_gen.order5_product_q[27]$_DFF_P_  +0.0322
   u_basis_gen.power4[10]$_DFF_P_        u_basis_gen.power6_high[19]$_DFF_P_       +0.0325
   ====================================  ========================================  =======

Data path of the worst one, from the launching clock pin:

::

                       0.0338    0.0016    0.2525 ^ u_basis_gen.power6[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
        6    5.3132    0.0563    0.0730    0.3256 v u_basis_gen.power6[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
       28   17.4579    0.0731    0.0583    0.3838 v rebuffer635/Y (BUFx2_ASAP7_75t_SL)
       21   14.0247    0.0778    0.0924    0.4762 v u_basis_gen._11192_/Y (OA33x2_ASAP7_75t_L)
        1    1.6106    0.0202    0.0567    0.5329 v u_basis_gen._11628_/Y (OA222x2_ASAP7_75t_L)
        1    1.8214    0.0720    0.0384    0.5713 ^ u_basis_gen._11629_/CON (FAx1_ASAP7_75t_L)
        1    1.4799    0.0589    0.0754    0.6467 v u_basis_gen._11640_/SN (FAx1_ASAP7_75t_L)
        2    2.7151    0.0930    0.0587    0.7054 ^ u_basis_gen._11641_/CON (FAx1_ASAP7_75t_L)
        2    1.0903    0.0512    0.0274    0.7328 v u_basis_gen._11641_/SN (FAx1_ASAP7_75t_L)
        2    1.7546    0.0156    0.0364    0.7692 v u_basis_gen._11642_/Y (AND2x2_ASAP7_75t_L)
        1    1.6735    0.0191    0.0356    0.8047 v u_basis_gen._11663_/Y (MAJx2_ASAP7_75t_L)
        1    0.6352    0.0553    0.0257    0.8304 ^ u_basis_gen._11666_/CON (FAx1_ASAP7_75t_L)
        1    1.5488    0.0262    0.0154    0.8458 v u_basis_gen._11668_/Y (INVx1_ASAP7_75t_SL)
        2    2.5053    0.0906    0.0472    0.8930 ^ u_basis_gen._11678_/CON (FAx1_ASAP7_75t_L)
        2    2.2212    0.0374    0.0245    0.9175 v u_basis_gen._11701_/Y (OAI21x1_ASAP7_75t_L)
        3    3.6390    0.0371    0.0454    0.9629 v u_basis_gen._11726_/Y (AO21x1_ASAP7_75t_L)
        1    1.4707    0.0305    0.0223    0.9852 ^ u_basis_gen._11768_/Y (AOI21x1_ASAP7_75t_L)
        2    1.5889    0.0545    0.0299    1.0152 v u_basis_gen._11773_/CON (FAx1_ASAP7_75t_L)
        2    2.0848    0.0371    0.0264    1.0416 ^ u_basis_gen._11774_/Y (NOR2x1_ASAP7_75t_L)
        1    0.6188    0.0238    0.0271    1.0686 ^ u_basis_gen._11777_/Y (XNOR2x1_ASAP7_75t_L)
                       0.0238    0.0001    1.0687 ^ u_basis_gen.order7_low_i[19]$_DFF_P_/D (SDFHx2_ASAP7_75t_L)
                                           1.0687   data arrival time

Worst setup slack of each unit over every timed endpoint:

.. table::

   =================  ========  ===================================================
   unit               slack     endpoint                                           
   =================  ========  ===================================================
   ``u_basis_gen``    +0.0321   u_basis_gen.order7_low_i[19]$_DFF_P_/D             
   ``u_solver``       +0.0351   u_solver.fma.product_high_1[29]$_DFF_P_/D          
   ``lanes[k]``       +0.0425   lanes[0].u_mac_lane.product_iq_high[16]$_DFF_P_/D  
   ``u_job_arbiter``  +0.1085   u_job_arbiter.grant_ready$_SDFF_PP0_/D             
   ``u_reg_file``     +0.1378   u_reg_file.dropped[30]$_SDFF_PP0_/D                
   ``u_capture``      +0.1602   u_capture.ram[2].u_ram.u_macro/addr_in[3]          
   ``u_crossbar``     +0.2799   u_crossbar.lane_path[0].candidates_b2[42]$_DFF_P_/D
   ``top level``      +0.3258   coef_i[8]                                          
   ``u_reg_bridge``   +0.4504   u_reg_bridge.reply_read_data[18]$_DFFE_PP_/D       
   ``u_core_reset``   +0.5466   u_core_reset.stage[0]$_DFF_P_/D                    
   ``u_reg_port``     +0.7325   u_reg_port.reg_error$_SDFFE_PP0P_/D                
   ``u_reg_reset``    +0.7577   u_reg_reset.stage[0]$_DFF_P_/D                     
   =================  ========  ===================================================

Hold, func mode at FF
=====================

Worst path of core_clk: u_capture.pair_in[42]$_DFF_P_ to u_capture.ram[3].u_ram.u_macro, slack +0.0093. A path that ends or starts at an SRAM macro rests on its typical-only timing view and is an estimate.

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
