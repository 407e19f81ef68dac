=========================
Sign-off report excerpts
=========================

Lines from the reports of run 37, sign-off command 1.6d, verdict PASS. This file is written by scripts/signoff_excerpt.py (make excerpt) and is not edited by hand. Slacks are in ns.

Setup, func mode at SS
======================

Three worst paths of core_clk:

.. table::

   =========================================  ===============================================  =======
   startpoint                                 endpoint                                         slack  
   =========================================  ===============================================  =======
   u_basis_gen.power2[2]$_DFF_P_              u_basis_gen.order3_low_i[13]$_DFF_P_             +0.0419
   lanes[0].u_mac_lane.product_re[6]$_DFF_P_  lanes[0].u_mac_lane.bank_write_data[53]$_DFF_P_  +0.0421
   u_basis_gen.power2[2]$_DFF_P_              u_basis_gen.order3_low_q[18]$_DFF_P_             +0.0438
   =========================================  ===============================================  =======

Data path of the worst one, from the launching clock pin:

::

                       0.0286    0.0005    0.2639 ^ u_basis_gen.power2[2]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)
        5    4.6839    0.0410    0.0674    0.3314 ^ u_basis_gen.power2[2]$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)
       43   32.5154    0.0739    0.0511    0.3824 ^ rebuffer630/Y (BUFx6f_ASAP7_75t_L)
        5    3.7060    0.0263    0.0617    0.4441 v u_basis_gen._09843_/Y (XNOR2x2_ASAP7_75t_L)
       16   11.6055    0.0567    0.0629    0.5071 v u_basis_gen._09862_/Y (OA211x2_ASAP7_75t_SL)
        9    5.5015    0.0461    0.0355    0.5426 ^ u_basis_gen._09869_/Y (INVx2_ASAP7_75t_L)
        1    1.8580    0.0244    0.0467    0.5893 ^ u_basis_gen._10295_/Y (OA222x2_ASAP7_75t_L)
        1    1.8354    0.0472    0.0301    0.6194 v u_basis_gen._10296_/CON (FAx1_ASAP7_75t_L)
        1    1.9757    0.0756    0.0459    0.6653 ^ u_basis_gen._10308_/CON (FAx1_ASAP7_75t_L)
        1    0.6148    0.0407    0.0211    0.6863 v u_basis_gen._10308_/SN (FAx1_ASAP7_75t_L)
        1    1.5147    0.0291    0.0226    0.7090 ^ u_basis_gen._10309_/Y (INVx1_ASAP7_75t_L)
        2    2.0050    0.0950    0.0747    0.7837 ^ u_basis_gen._10310_/SN (FAx1_ASAP7_75t_L)
        1    1.4964    0.0179    0.0411    0.8248 ^ u_basis_gen._10311_/Y (OR2x2_ASAP7_75t_L)
        1    1.7917    0.0539    0.0278    0.8526 v u_basis_gen._10330_/CON (FAx1_ASAP7_75t_L)
        1    0.6416    0.0550    0.0324    0.8850 ^ u_basis_gen._10332_/CON (FAx1_ASAP7_75t_L)
        3    2.7639    0.0363    0.0282    0.9132 v u_basis_gen._10334_/Y (INVx1_ASAP7_75t_L)
        3    2.0387    0.0300    0.0581    0.9713 v u_basis_gen._10390_/Y (AO332x1_ASAP7_75t_L)
        2    1.2728    0.0175    0.0329    1.0042 v u_basis_gen._10399_/Y (AO21x1_ASAP7_75t_L)
        3    2.6508    0.0357    0.0229    1.0271 ^ u_basis_gen._10400_/Y (INVx1_ASAP7_75t_L)
        1    0.6583    0.0141    0.0235    1.0506 ^ u_basis_gen._10401_/Y (AO21x1_ASAP7_75t_L)
        1    0.6095    0.0119    0.0239    1.0746 ^ u_basis_gen._10402_/Y (OA21x2_ASAP7_75t_L)
                       0.0119    0.0000    1.0746 ^ u_basis_gen.order3_low_i[13]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           1.0746   data arrival time

Worst setup slack of each unit over every timed endpoint:

.. table::

   =================  ========  =================================================
   unit               slack     endpoint                                         
   =================  ========  =================================================
   ``u_basis_gen``    +0.0419   u_basis_gen.order3_low_i[13]$_DFF_P_/D           
   ``lanes[k]``       +0.0421   lanes[0].u_mac_lane.bank_write_data[53]$_DFF_P_/D
   ``u_solver``       +0.0509   u_solver.fma.product_low_1[24]$_DFF_P_/D         
   ``u_job_arbiter``  +0.0900   u_job_arbiter.capture_count[31]$_SDFFE_PP0P_/D   
   ``u_reg_file``     +0.1596   u_reg_file.dropped[20]$_SDFF_PP0_/D              
   ``u_capture``      +0.1606   u_capture.ram_wide[0].u_ram.u_macro/addr_in[3]   
   ``u_crossbar``     +0.2154   u_crossbar.sample[5]$_SDFFE_PP0P_/D              
   ``top level``      +0.3159   coef_i[3]                                        
   ``u_reg_bridge``   +0.4664   u_reg_bridge.reply_read_data[18]$_DFFE_PP_/D     
   ``u_core_reset``   +0.5243   u_core_reset.stage[0]$_DFF_P_/D                  
   ``u_reg_port``     +0.7237   u_reg_port.reg_error$_SDFFE_PP0P_/D              
   ``u_reg_reset``    +0.7574   u_reg_reset.stage[0]$_DFF_P_/D                   
   =================  ========  =================================================

Hold, func mode at FF
=====================

Worst path of core_clk: lanes[4].u_mac_lane.u_bank.read_data[26]$_DFFE_PP_ to lanes[4].u_mac_lane.product_re[0]$_DFF_P_, slack +0.0088. A path that ends or starts at an SRAM macro rests on its typical-only timing view and is an estimate.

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
