=========================
Sign-off report excerpts
=========================

Lines from the reports of run 29, the record run of 1.3 (layouts of commit 8cca7f0), sign-off command 1.6d, verdict PASS. This file is written by scripts/signoff_excerpt.py (make excerpt) and is not edited by hand. Slacks are in ns.

Setup, func mode at SS
======================

Three worst paths of core_clk:

.. table::

   =============================  =======================================  =======
   startpoint                     endpoint                                 slack  
   =============================  =======================================  =======
   u_basis_gen.power4[2]$_DFF_P_  u_basis_gen.order5_low_i[16]$_DFF_P_     +0.0336
   u_basis_gen.power4[2]$_DFF_P_  u_basis_gen.order5_low_i[19]$_DFF_P_     +0.0341
   u_solver.fma.b_0[14]$_DFF_P_   u_solver.fma.product_high_1[28]$_DFF_P_  +0.0361
   =============================  =======================================  =======

Data path of the worst one, from the launching clock pin:

::

                       0.0319    0.0016    0.2599 ^ u_basis_gen.power4[2]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
       14   11.5195    0.0379    0.0603    0.3203 v u_basis_gen.power4[2]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
        5    3.8585    0.0271    0.0474    0.3676 ^ u_basis_gen._08249_/Y (XOR2x2_ASAP7_75t_SL)
       12   10.4058    0.0589    0.0422    0.4098 ^ u_basis_gen._08255_/Y (AND2x2_ASAP7_75t_SL)
       34   24.9923    0.0553    0.0307    0.4405 v u_basis_gen._08256_/Y (INVx5_ASAP7_75t_SL)
        2    2.5708    0.0360    0.0667    0.5072 v u_basis_gen._11775_/Y (OR4x1_ASAP7_75t_L)
        1    1.9196    0.0721    0.0439    0.5511 ^ u_basis_gen._11782_/CON (FAx1_ASAP7_75t_L)
        1    1.9262    0.0541    0.0370    0.5882 v u_basis_gen._11793_/CON (FAx1_ASAP7_75t_L)
        1    0.6294    0.0502    0.0240    0.6122 ^ u_basis_gen._11793_/SN (FAx1_ASAP7_75t_L)
        1    1.4956    0.0252    0.0197    0.6319 v u_basis_gen._11794_/Y (INVx1_ASAP7_75t_L)
        3    4.0611    0.1248    0.0629    0.6948 ^ u_basis_gen._11795_/CON (FAx1_ASAP7_75t_L)
        1    0.6511    0.0422    0.0243    0.7191 v u_basis_gen._11795_/SN (FAx1_ASAP7_75t_L)
        2    1.1092    0.0251    0.0196    0.7386 ^ u_basis_gen._11796_/Y (INVx1_ASAP7_75t_L)
        2    1.3506    0.0160    0.0273    0.7660 ^ u_basis_gen._11800_/Y (AND2x2_ASAP7_75t_L)
        2    2.1672    0.0389    0.0450    0.8109 ^ u_basis_gen._11837_/Y (AO332x1_ASAP7_75t_L)
        2    1.4633    0.0233    0.0313    0.8422 ^ u_basis_gen._11867_/Y (AO21x1_ASAP7_75t_L)
        3    3.6239    0.0480    0.0405    0.8827 ^ u_basis_gen._11916_/Y (AO21x1_ASAP7_75t_L)
        2    2.6710    0.0375    0.0391    0.9218 ^ u_basis_gen._11948_/Y (AO21x1_ASAP7_75t_L)
        1    0.6994    0.0148    0.0265    0.9483 ^ u_basis_gen._11962_/Y (AO21x1_ASAP7_75t_L)
        1    0.6639    0.0133    0.0243    0.9727 ^ u_basis_gen._11963_/Y (OA21x2_ASAP7_75t_L)
                       0.0133    0.0000    0.9727 ^ u_basis_gen.order5_low_i[16]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           0.9727   data arrival time

Worst setup slack of each unit over every timed endpoint:

.. table::

   =================  ========  =================================================
   unit               slack     endpoint                                         
   =================  ========  =================================================
   ``u_basis_gen``    +0.0336   u_basis_gen.order5_low_i[16]$_DFF_P_/D           
   ``u_solver``       +0.0361   u_solver.fma.product_high_1[28]$_DFF_P_/D        
   ``lanes[k]``       +0.0464   lanes[1].u_mac_lane.product_iq_high[16]$_DFF_P_/D
   ``u_job_arbiter``  +0.1042   u_job_arbiter.grant_ready$_SDFF_PP0_/D           
   ``u_capture``      +0.1430   u_capture.ram[0].u_ram.u_macro_gate.u_icg/ENA    
   ``u_reg_file``     +0.1476   u_reg_file.dropped[30]$_SDFF_PP0_/D              
   ``u_crossbar``     +0.1535   u_crossbar.sample[8]$_SDFFE_PP0P_/D              
   ``top level``      +0.2276   coef_last                                        
   ``u_reg_bridge``   +0.4149   u_reg_bridge.reply_read_data[2]$_DFFE_PP_/D      
   ``u_core_reset``   +0.4549   u_core_reset.stage[0]$_DFF_P_/D                  
   ``u_reg_port``     +0.6108   u_reg_port.reg_error$_SDFFE_PP0P_/D              
   ``u_reg_reset``    +0.6610   u_reg_reset.stage[0]$_DFF_P_/D                   
   =================  ========  =================================================

Hold, func mode at FF
=====================

Worst path of core_clk: u_solver.fma.nan_2$_DFF_P_ to u_solver.fma.exponent_3_q[7]$_DFF_P_, slack +0.0085. A path that ends or starts at an SRAM macro rests on its typical-only timing view and is an estimate.

Static IR drop
==============

::

   VDD
   Worstcase voltage: 6.84e-01 V
   Worstcase IR drop: 1.55e-02 V
   Percentage drop  : 2.22 %
   worst pin: lanes[1].u_mac_lane.u_bank.u_macro/VDD on M1 at (101.0440, 62.3040) um, 0.6845 V
   VSS
   Worstcase voltage: 1.88e-02 V
   Worstcase IR drop: 1.88e-02 V
   Percentage drop  : 2.68 %
   worst pin: lanes[0].u_mac_lane.u_bank.u_macro/VSS on M1 at (86.0440, 61.9200) um, 0.0188 V
