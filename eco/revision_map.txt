# REVISION register of release 2.1 on release 2.0's spare cells, written by flow/eco_map.tcl
# from eco_logic.txt of flow/eco_revision.py. Lengths are the span of each net's pins, slews
# at SS and hold slacks at FF come from the flow's parasitics with that wire added, before routing.
# spare INSTANCE MASTER GROUP
# pin INSTANCE/PIN NET
# move INSTANCE/PIN OLD_NET NEW_NET
# net NET KIND LENGTH_UM SLEW_SS_PS HOLD_FF_PS
spare spare_g12_inv_1 INVx1_ASAP7_75t_R g12
spare spare_g12_nand2_1 NAND2x1_ASAP7_75t_R g12
spare spare_g12_nor2_0 NOR2x1_ASAP7_75t_R g12
spare spare_g12_nor2_1 NOR2x1_ASAP7_75t_R g12
spare spare_g13_ao21 AO21x1_ASAP7_75t_R g13
spare spare_g13_or2 OR2x2_ASAP7_75t_R g13
spare spare_g8_and2 AND2x2_ASAP7_75t_R g8
spare spare_g8_inv_0 INVx1_ASAP7_75t_R g8
spare spare_g8_nand2_0 NAND2x1_ASAP7_75t_R g8
spare spare_g8_nor2_0 NOR2x1_ASAP7_75t_R g8
spare spare_g8_nor2_1 NOR2x1_ASAP7_75t_R g8
spare spare_g8_or2 OR2x2_ASAP7_75t_R g8
pin spare_g12_inv_1/A net25
pin spare_g12_inv_1/Y eco_revision_address_2
pin spare_g12_nand2_1/A eco_revision_pair_0
pin spare_g12_nand2_1/B eco_revision_pair_1
pin spare_g12_nand2_1/Y eco_revision_half_0
pin spare_g12_nor2_0/A _11953_
pin spare_g12_nor2_0/B _11955_
pin spare_g12_nor2_0/Y eco_revision_pair_0
pin spare_g12_nor2_1/A _11944_
pin spare_g12_nor2_1/B net28
pin spare_g12_nor2_1/Y eco_revision_pair_1
pin spare_g13_ao21/A1 u_ring_node.out_data\[9\]
pin spare_g13_ao21/A2 u_ring_node.out_data\[9\]
pin spare_g13_ao21/B eco_revision_revision_read
pin spare_g13_ao21/Y eco_revision_or_1
pin spare_g13_or2/A u_ring_node.out_data\[0\]
pin spare_g13_or2/B eco_revision_revision_read
pin spare_g13_or2/Y eco_revision_or_0
pin spare_g8_and2/A _11954_
pin spare_g8_and2/B eco_revision_revision_read_n
pin spare_g8_and2/Y eco_revision_cut
pin spare_g8_inv_0/A eco_revision_revision_read_n
pin spare_g8_inv_0/Y eco_revision_revision_read
pin spare_g8_nand2_0/A eco_revision_pair_2
pin spare_g8_nand2_0/B eco_revision_pair_3
pin spare_g8_nand2_0/Y eco_revision_half_1
pin spare_g8_nor2_0/A net6610
pin spare_g8_nor2_0/B net6608
pin spare_g8_nor2_0/Y eco_revision_pair_2
pin spare_g8_nor2_1/A eco_revision_address_2
pin spare_g8_nor2_1/B net7504
pin spare_g8_nor2_1/Y eco_revision_pair_3
pin spare_g8_or2/A eco_revision_half_0
pin spare_g8_or2/B eco_revision_half_1
pin spare_g8_or2/Y eco_revision_revision_read_n
move _39992_/B _11954_ eco_revision_cut
move u_ring_node.out_word\[0\]$_DFF_P_/D u_ring_node.out_data\[0\] eco_revision_or_0
move u_ring_node.out_word\[9\]$_DFF_P_/D u_ring_node.out_data\[9\] eco_revision_or_1
net _11944_ tapped 17.5 62.8 63.1
net _11953_ tapped 9.4 34.9 86.9
net _11954_ cut 17.9 56.4 86.9
net _11955_ tapped 9.3 55.4 36.4
net eco_revision_address_2 new 27.9 86.0 99.2
net eco_revision_cut new 18.0 34.1 73.9
net eco_revision_half_0 new 27.0 83.8 93.9
net eco_revision_half_1 new 0.9 26.2 53.9
net eco_revision_or_0 new 5.8 24.1 53.9
net eco_revision_or_1 new 11.3 44.4 55.5
net eco_revision_pair_0 new 0.8 31.4 95.1
net eco_revision_pair_1 new 1.1 30.9 93.9
net eco_revision_pair_2 new 1.3 38.5 91.6
net eco_revision_pair_3 new 0.9 35.8 53.9
net eco_revision_revision_read new 38.4 111.7 53.9
net eco_revision_revision_read_n new 1.0 18.7 53.9
net net25 tapped 26.6 43.3 18.6
net net28 tapped 15.7 38.2 17.9
net net6608 tapped 117.7 96.2 103.9
net net6610 tapped 122.8 98.7 10.7
net net7504 tapped 23.9 45.2 24.3
net spare_g12_low tie - - -
net spare_g13_low tie - - -
net spare_g8_low tie - - -
net u_ring_node.out_data\[0\] cut 67.3 176.4 98.4
net u_ring_node.out_data\[9\] cut 63.0 174.2 109.5
