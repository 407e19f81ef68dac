=========================
Sign-off report excerpts
=========================

Lines from the reports of run 33, sign-off command 1.6d, verdict PASS. This file is written by scripts/signoff_excerpt.py (make excerpt) and is not edited by hand. Slacks are in ns.

Setup, func mode at SS
======================

Three worst paths of core_clk:

.. table::

   ==================================================  ===============================================  =======
   startpoint                                          endpoint                                         slack  
   ==================================================  ===============================================  =======
   lanes[1].u_mac_lane.u_bank.read_data[33]$_DFFE_PP_  lanes[1].u_mac_lane.bank_write_data[52]$_DFF_P_  +0.0645
   u_basis_gen.order5_low_q[8]$_DFF_P_                 u_basis_gen.order5_product_q[27]$_DFF_P_         +0.0666
   lanes[1].u_mac_lane.u_bank.read_data[0]$_DFFE_PP_   lanes[1].u_mac_lane.bank_write_data[20]$_DFF_P_  +0.0675
   ==================================================  ===============================================  =======

Data path of the worst one, from the launching clock pin:

::

                       0.0353    0.0010    0.2329 ^ lanes[1].u_mac_lane.u_bank.read_data[33]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        3    2.3052    0.0396    0.0755    0.3084 v lanes[1].u_mac_lane.u_bank.read_data[33]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        6    8.6459    0.1093    0.0612    0.3696 ^ lanes[1].u_mac_lane._2877_/Y (INVx1_ASAP7_75t_L)
        1    0.5634    0.0325    0.0205    0.3901 v lanes[1].u_mac_lane._2880_/Y (AOI21x1_ASAP7_75t_L)
        1    0.7154    0.0215    0.0347    0.4248 v lanes[1].u_mac_lane._2881_/Y (OA332x1_ASAP7_75t_L)
        2    1.8955    0.0271    0.0392    0.4640 v lanes[1].u_mac_lane._2885_/Y (OA331x1_ASAP7_75t_SL)
        1    1.7703    0.0272    0.0171    0.4811 ^ lanes[1].u_mac_lane._4618_/Y (NOR2x1_ASAP7_75t_SL)
        1    1.4916    0.0510    0.0284    0.5095 v lanes[1].u_mac_lane._4619_/CON (FAx1_ASAP7_75t_L)
        1    1.8608    0.0800    0.0473    0.5568 ^ lanes[1].u_mac_lane._4623_/CON (FAx1_ASAP7_75t_L)
        1    2.3328    0.0784    0.0415    0.5982 v lanes[1].u_mac_lane._4627_/CON (FAx1_ASAP7_75t_L)
        1    1.8258    0.0746    0.0409    0.6391 ^ lanes[1].u_mac_lane._4631_/CON (FAx1_ASAP7_75t_SL)
        1    2.0656    0.0707    0.0441    0.6832 v lanes[1].u_mac_lane._4635_/CON (FAx1_ASAP7_75t_L)
        1    1.7779    0.0743    0.0391    0.7224 ^ lanes[1].u_mac_lane._4639_/CON (FAx1_ASAP7_75t_SL)
        1    2.4389    0.0755    0.0473    0.7697 v lanes[1].u_mac_lane._4643_/CON (FAx1_ASAP7_75t_L)
        1    1.9544    0.0771    0.0417    0.8113 ^ lanes[1].u_mac_lane._4647_/CON (FAx1_ASAP7_75t_SL)
        1    1.8024    0.0670    0.0275    0.8388 v lanes[1].u_mac_lane._4651_/CON (FAx1_ASAP7_75t_SL)
        1    1.5937    0.0760    0.0453    0.8842 ^ lanes[1].u_mac_lane._4655_/CON (FAx1_ASAP7_75t_L)
        1    1.3838    0.0644    0.0769    0.9610 v lanes[1].u_mac_lane._4659_/SN (FAx1_ASAP7_75t_L)
        1    1.0551    0.0399    0.0260    0.9871 ^ lanes[1].u_mac_lane._4660_/Y (NAND2x1_ASAP7_75t_L)
        1    1.0489    0.0207    0.0264    1.0135 ^ lanes[1].u_mac_lane._4662_/Y (AO21x1_ASAP7_75t_L)
                       0.0207    0.0002    1.0137 ^ lanes[1].u_mac_lane.bank_write_data[52]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           1.0137   data arrival time

Worst setup slack of each unit over every timed endpoint:

.. table::

   =================  ========  ===================================================
   unit               slack     endpoint                                           
   =================  ========  ===================================================
   ``lanes[k]``       +0.0645   lanes[1].u_mac_lane.bank_write_data[52]$_DFF_P_/D  
   ``u_basis_gen``    +0.0666   u_basis_gen.order5_product_q[27]$_DFF_P_/D         
   ``u_solver``       +0.0781   u_solver.fma.product_high_1[32]$_DFF_P_/D          
   ``u_job_arbiter``  +0.1027   u_job_arbiter.capture_count[6]$_SDFFE_PP0P_/D      
   ``u_capture``      +0.1579   u_capture.count[9]$_SDFFE_PP0P_/D                  
   ``u_reg_file``     +0.1732   u_reg_file.access_read_data[23]$_DFFE_PP_/D        
   ``top level``      +0.2578   coef_valid                                         
   ``u_crossbar``     +0.2608   u_crossbar.lane_path[4].candidates_a2[61]$_DFF_P_/D
   ``u_reg_bridge``   +0.5294   u_reg_bridge.state[1]$_SDFFE_PP1P_/D               
   ``u_core_reset``   +0.5864   u_core_reset.stage[0]$_DFF_P_/D                    
   ``u_reg_port``     +0.7340   u_reg_port.reg_error$_SDFFE_PP0P_/D                
   ``u_reg_reset``    +0.7610   u_reg_reset.stage[0]$_DFF_P_/D                     
   =================  ========  ===================================================

Hold, func mode at FF
=====================

Worst path of core_clk: u_solver.words.word[44].value[4]$_DFF_P_ to u_solver.words.word[14].value[4]$_DFF_P_, slack +0.0100. A path that ends or starts at an SRAM macro rests on its typical-only timing view and is an estimate.

Static IR drop
==============

::

   VDD
   Worstcase voltage: 6.81e-01 V
   Worstcase IR drop: 1.87e-02 V
   Percentage drop  : 2.68 %
   worst pin: lanes[1].u_mac_lane.u_bank.u_macro/VDD on M1 at (78.6360, 55.8240) um, 0.6813 V
   VSS
   Worstcase voltage: 1.75e-02 V
   Worstcase IR drop: 1.75e-02 V
   Percentage drop  : 2.50 %
   worst pin: lanes[0].u_mac_lane.u_bank.u_macro/VSS on M1 at (70.2760, 55.4400) um, 0.0175 V
