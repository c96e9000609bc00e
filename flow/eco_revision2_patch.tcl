# REVISION 2 PATCH
# The change in gates, on the nets of release 1.0's register block. The
# caller gives new_gate: a spare cell in the layout, a new instance in the
# synthesized netlist. runs/eco_revision2.rst derives each step.

# WRITE RESPONSE
# The write error term joins the unnamed offsets to a refused RUN write in
# nand2b _3520_; its negated input takes the LOAD_DATA decode (_0096_) in
# place of the unnamed-offset decode (_0169_). LOAD_DATA is ORed in again
# after it, so the term keeps LOAD_DATA and the refused RUN write alone.
rewire u_regs/_3520_ A_N u_regs/_0169_ u_regs/_0096_

# READ RESPONSE
# The read error term _0250_ is a21o _3590_, A1 & A2 | B1, with B1 the
# LOAD_DATA decode and A2 (_0088_) the low page decode that lets unnamed
# offsets in. With A2 on B1's net the term is LOAD_DATA alone.
rewire u_regs/_3590_ A2 u_regs/_0088_ [pin_net u_regs/_3590_ B1]

# ID BITS 1:0
# An ID read is the read fire (_0223_) at offset 0, which is _0088_ & _0301_.
# Its negation clears the ID term of read data bit 0 (_0298_) and the term
# that holds bit 1 low on an ID read (_0429_), so that bit 1 reads as for
# CONFIG, which is 1.
set id_read_n [new_gate sg13g2_nand3_1 eco_id_read_n {A u_regs/_0223_ B u_regs/_0088_ C u_regs/_0301_}]
set bit0_term [new_gate sg13g2_and2_1 eco_rdata0_term [list A u_regs/_0298_ B $id_read_n]]
rewire u_regs/_3646_ A1 u_regs/_0298_ $bit0_term
set bit1_term_n [new_gate sg13g2_nand2_1 eco_rdata1_term_n [list A u_regs/_0429_ B $id_read_n]]
set bit1_term [new_gate sg13g2_inv_4 eco_rdata1_term [list A $bit1_term_n]]
rewire u_regs/_3770_ A2 u_regs/_0429_ $bit1_term
