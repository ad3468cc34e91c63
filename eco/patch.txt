# D1 re-check without the serialized lookup that the table turn keeps off the entry
#
# In the base netlist, _40040_ (AND2 _71499_) is s1_pending & s1_needs_table, the serialized
# lookup's table term that the device pipe's and the serialized pipe's re-checks share. _11227_ is
# s1_pending, _11236_ is s1_needs_table, and _11239_ (AND4 remap14209) is device_turn & d1_valid &
# !d1_op & !d1_line_wait, that is the turn with an allocation at D1 that waits on nothing of its
# own line. The term's three loads move to a new net that is also low while that holds:
#   eco_s1_table_term = !(!(s1_pending & s1_needs_table) | kept) = s1_pending & s1_needs_table & !kept
# The serialized pipe reads the same term only to re-check its own next entry, and in a cycle in
# which the turn keeps S1 off the entry S1 does not fire, so its stall bit is set whatever the term.
#
# Lines: connect INSTANCE PIN NET. The pin leaves its net first. A net that does not exist is made.
connect spare_2_4_nand2_fast A _11227_
connect spare_2_4_nand2_fast B _11236_
connect spare_2_4_nand2_fast Y eco_s1_table_term_n
connect spare_2_4_nor2 A eco_s1_table_term_n
connect spare_2_4_nor2 B _11239_
connect spare_2_4_nor2 Y eco_s1_table_term
connect _71500_ C eco_s1_table_term
connect _71502_ B2 eco_s1_table_term
connect _71503_ A2 eco_s1_table_term
