# Gate-level change of release 1.2 on release 1.1's final netlist, derived by hand from that
# netlist. Sourced by eco/edit.tcl, which defines the three commands:
#   take CELL FUNCTION            a spare cell leaves its tie nets and gets a function
#   wire CELL PIN NET COMMENT     a taken spare's pin joins NET (an eco_* net is created)
#   move INST PIN FROM TO COMMENT an existing cell's pin leaves net FROM for net TO
#
# The flip-flops are SDFHx1, which has only QN, so synthesis stores each register bit as it
# is and reads it inverted: a register's D net carries its next value and its QN net the
# complement. Each engine's reset reaches its counter as net6889 (place6889, BUFx6f), high
# during reset.
#
# Credits 8 to 12. Each counter resets to 4'b1100 instead of 4'b1000, and its overflow
# compares with 12, all inside the one-cycle credit loop, where run 12 left 76.6 to 165.2 ps
# of setup slack at SS. The nearest spares stand 40 to 56 um from the counters, so nothing
# new goes onto the loop's critical paths, nor onto the counters' QN nets, which start them.
#
# Bit 2 resets to 1. Its next value is AOI21(A1, A2, B) with B = OAI21(A1, A2, ~reset), which
# is A1 xor A2 out of reset and 0 in reset. A1 carries the send through the arbiter and is
# critical, while A2 = XNOR2(QN1, QN2) settles about 500 ps earlier. The change acts through
# A2 alone: the AOI21 takes A2 & ~reset and the OAI21 takes A2 | reset with its third input
# tied high, so that D = (A1 xor A2) | reset.
#
# Overflow at 12. The OR4 that gives ~overflow holds QN3, so its fourth input counts only
# when credits[3] is 1. There ~(credits[2:0] == 3'b100) = c0 | A2 | (c3 xor c2), from A2 and
# the XOR2 of bit 3's next value, which both settle early, and c0. The inverter that fed the
# old compare to the OR4 is freed by this and stands next to the counter, so it turns to
# invert QN0 there, and a spare inverter restores QN0 beside the other spares. The AND3 of
# the old compare stays, as it also gives credits != 0. Since 12 + 1 and 12 differ only in bit
# 0, as 8 + 1 and 8 do, bits 1 to 3 need no change and bit 0 follows the new compare through
# the same ~overflow net.
#
# Each engine takes two inverters, two NOR2 and two NAND2. spine3, the nearest cluster
# (about 40 um west), holds three of each: engine 0 takes two sets and engine 2 the third for
# its compare, whose endpoint (credit_error, 78.5 ps in run 12) has the least slack. The next
# clusters are east0 (56 um north) and east1 (50 um south of engine 3): engine 1 takes two
# sets from east0, engine 3 two from east1, and engine 2 east1's third set for its reset.
# Each engine's tie-high is the TIEHI of its own arbiter.

# Engine 0, reset value of credits[2]
take spare_spine3_inv_0 "~A2 of engine 0"
wire spare_spine3_inv_0 A _18394_ "A2 = XNOR2(QN1, QN2)"
wire spare_spine3_inv_0 Y eco_credit2_a2_n_e0 "~A2"
take spare_spine3_nor2_0 "A2 & ~reset of engine 0"
wire spare_spine3_nor2_0 A eco_credit2_a2_n_e0 "~A2"
wire spare_spine3_nor2_0 B net6889 "engine reset"
wire spare_spine3_nor2_0 Y eco_credit2_a2_and_e0 "A2 & ~reset"
take spare_spine3_nand2_0 "A2 | reset of engine 0"
wire spare_spine3_nand2_0 A eco_credit2_a2_n_e0 "~A2"
wire spare_spine3_nand2_0 B _18375_ "inverted engine reset"
wire spare_spine3_nand2_0 Y eco_credit2_a2_or_e0 "A2 | reset"
move _46657_ A2 _18394_ eco_credit2_a2_and_e0 "next credits\[2\]: A2 cleared in reset"
move _46656_ A2 _18394_ eco_credit2_a2_or_e0 "its B input: A2 set in reset"
move _46656_ B _18375_ _00005_ "tied high, so that B = NOR(A1, A2 | reset) and D is 1 in reset"

# Engine 0, overflow at 12
move _46883_ A _18591_ _18330_ "the freed inverter gives credits\[0\] beside the counter"
take spare_spine3_inv_1 "QN0 of engine 0 beside the spares"
wire spare_spine3_inv_1 A _18592_ "credits\[0\]"
wire spare_spine3_inv_1 Y eco_credit0_n_e0 "QN0"
take spare_spine3_nor2_1 "credits\[2:1\] == 2'b10 when credits\[3\] is 1, engine 0"
wire spare_spine3_nor2_1 A _18394_ "A2: credits\[1\] == credits\[2\]"
wire spare_spine3_nor2_1 B _18598_ "credits\[3\] xor credits\[2\]"
wire spare_spine3_nor2_1 Y eco_credit_high_e0 "credits\[1\] != credits\[2\] and credits\[3\] == credits\[2\]"
take spare_spine3_nand2_1 "~(credits\[2:0\] == 3'b100) when credits\[3\] is 1, engine 0"
wire spare_spine3_nand2_1 A eco_credit0_n_e0 "QN0"
wire spare_spine3_nand2_1 B eco_credit_high_e0 "credits\[2:1\] == 2'b10 when credits\[3\] is 1"
wire spare_spine3_nand2_1 Y eco_credit_not_12_e0 "~(credits == 12) when credits\[3\] is 1"
move _46895_ D _18592_ eco_credit_not_12_e0 "~overflow compares with 12"

# Engine 1, reset value of credits[2]
take spare_east0_inv_0 "~A2 of engine 1"
wire spare_east0_inv_0 A _18739_ "A2 = XNOR2(QN1, QN2)"
wire spare_east0_inv_0 Y eco_credit2_a2_n_e1 "~A2"
take spare_east0_nor2_0 "A2 & ~reset of engine 1"
wire spare_east0_nor2_0 A eco_credit2_a2_n_e1 "~A2"
wire spare_east0_nor2_0 B net6889 "engine reset"
wire spare_east0_nor2_0 Y eco_credit2_a2_and_e1 "A2 & ~reset"
take spare_east0_nand2_0 "A2 | reset of engine 1"
wire spare_east0_nand2_0 A eco_credit2_a2_n_e1 "~A2"
wire spare_east0_nand2_0 B _18720_ "inverted engine reset"
wire spare_east0_nand2_0 Y eco_credit2_a2_or_e1 "A2 | reset"
move _47038_ A2 _18739_ eco_credit2_a2_and_e1 "next credits\[2\]: A2 cleared in reset"
move _47037_ A2 _18739_ eco_credit2_a2_or_e1 "its B input: A2 set in reset"
move _47037_ B _18720_ _00003_ "tied high, so that B = NOR(A1, A2 | reset) and D is 1 in reset"

# Engine 1, overflow at 12
move _47264_ A _18936_ _18675_ "the freed inverter gives credits\[0\] beside the counter"
take spare_east0_inv_1 "QN0 of engine 1 beside the spares"
wire spare_east0_inv_1 A _18937_ "credits\[0\]"
wire spare_east0_inv_1 Y eco_credit0_n_e1 "QN0"
take spare_east0_nor2_1 "credits\[2:1\] == 2'b10 when credits\[3\] is 1, engine 1"
wire spare_east0_nor2_1 A _18739_ "A2: credits\[1\] == credits\[2\]"
wire spare_east0_nor2_1 B _18943_ "credits\[3\] xor credits\[2\]"
wire spare_east0_nor2_1 Y eco_credit_high_e1 "credits\[1\] != credits\[2\] and credits\[3\] == credits\[2\]"
take spare_east0_nand2_1 "~(credits\[2:0\] == 3'b100) when credits\[3\] is 1, engine 1"
wire spare_east0_nand2_1 A eco_credit0_n_e1 "QN0"
wire spare_east0_nand2_1 B eco_credit_high_e1 "credits\[2:1\] == 2'b10 when credits\[3\] is 1"
wire spare_east0_nand2_1 Y eco_credit_not_12_e1 "~(credits == 12) when credits\[3\] is 1"
move _47276_ D _18937_ eco_credit_not_12_e1 "~overflow compares with 12"

# Engine 2, reset value of credits[2]
take spare_east1_inv_2 "~A2 of engine 2"
wire spare_east1_inv_2 A _19084_ "A2 = XNOR2(QN1, QN2)"
wire spare_east1_inv_2 Y eco_credit2_a2_n_e2 "~A2"
take spare_east1_nor2_2 "A2 & ~reset of engine 2"
wire spare_east1_nor2_2 A eco_credit2_a2_n_e2 "~A2"
wire spare_east1_nor2_2 B net6889 "engine reset"
wire spare_east1_nor2_2 Y eco_credit2_a2_and_e2 "A2 & ~reset"
take spare_east1_nand2_2 "A2 | reset of engine 2"
wire spare_east1_nand2_2 A eco_credit2_a2_n_e2 "~A2"
wire spare_east1_nand2_2 B _19065_ "inverted engine reset"
wire spare_east1_nand2_2 Y eco_credit2_a2_or_e2 "A2 | reset"
move _47419_ A2 _19084_ eco_credit2_a2_and_e2 "next credits\[2\]: A2 cleared in reset"
move _47418_ A2 _19084_ eco_credit2_a2_or_e2 "its B input: A2 set in reset"
move _47418_ B _19065_ _00007_ "tied high, so that B = NOR(A1, A2 | reset) and D is 1 in reset"

# Engine 2, overflow at 12
move _47645_ A _19281_ _19020_ "the freed inverter gives credits\[0\] beside the counter"
take spare_spine3_inv_2 "QN0 of engine 2 beside the spares"
wire spare_spine3_inv_2 A _19282_ "credits\[0\]"
wire spare_spine3_inv_2 Y eco_credit0_n_e2 "QN0"
take spare_spine3_nor2_2 "credits\[2:1\] == 2'b10 when credits\[3\] is 1, engine 2"
wire spare_spine3_nor2_2 A _19084_ "A2: credits\[1\] == credits\[2\]"
wire spare_spine3_nor2_2 B _19288_ "credits\[3\] xor credits\[2\]"
wire spare_spine3_nor2_2 Y eco_credit_high_e2 "credits\[1\] != credits\[2\] and credits\[3\] == credits\[2\]"
take spare_spine3_nand2_2 "~(credits\[2:0\] == 3'b100) when credits\[3\] is 1, engine 2"
wire spare_spine3_nand2_2 A eco_credit0_n_e2 "QN0"
wire spare_spine3_nand2_2 B eco_credit_high_e2 "credits\[2:1\] == 2'b10 when credits\[3\] is 1"
wire spare_spine3_nand2_2 Y eco_credit_not_12_e2 "~(credits == 12) when credits\[3\] is 1"
move _47657_ D _19282_ eco_credit_not_12_e2 "~overflow compares with 12"

# Engine 3, reset value of credits[2]
take spare_east1_inv_0 "~A2 of engine 3"
wire spare_east1_inv_0 A _19429_ "A2 = XNOR2(QN1, QN2)"
wire spare_east1_inv_0 Y eco_credit2_a2_n_e3 "~A2"
take spare_east1_nor2_0 "A2 & ~reset of engine 3"
wire spare_east1_nor2_0 A eco_credit2_a2_n_e3 "~A2"
wire spare_east1_nor2_0 B net6889 "engine reset"
wire spare_east1_nor2_0 Y eco_credit2_a2_and_e3 "A2 & ~reset"
take spare_east1_nand2_0 "A2 | reset of engine 3"
wire spare_east1_nand2_0 A eco_credit2_a2_n_e3 "~A2"
wire spare_east1_nand2_0 B _19410_ "inverted engine reset"
wire spare_east1_nand2_0 Y eco_credit2_a2_or_e3 "A2 | reset"
move _47800_ A2 _19429_ eco_credit2_a2_and_e3 "next credits\[2\]: A2 cleared in reset"
move _47799_ A2 _19429_ eco_credit2_a2_or_e3 "its B input: A2 set in reset"
move _47799_ B _19410_ _00001_ "tied high, so that B = NOR(A1, A2 | reset) and D is 1 in reset"

# Engine 3, overflow at 12
move _48026_ A _19626_ _19365_ "the freed inverter gives credits\[0\] beside the counter"
take spare_east1_inv_1 "QN0 of engine 3 beside the spares"
wire spare_east1_inv_1 A _19627_ "credits\[0\]"
wire spare_east1_inv_1 Y eco_credit0_n_e3 "QN0"
take spare_east1_nor2_1 "credits\[2:1\] == 2'b10 when credits\[3\] is 1, engine 3"
wire spare_east1_nor2_1 A _19429_ "A2: credits\[1\] == credits\[2\]"
wire spare_east1_nor2_1 B _19633_ "credits\[3\] xor credits\[2\]"
wire spare_east1_nor2_1 Y eco_credit_high_e3 "credits\[1\] != credits\[2\] and credits\[3\] == credits\[2\]"
take spare_east1_nand2_1 "~(credits\[2:0\] == 3'b100) when credits\[3\] is 1, engine 3"
wire spare_east1_nand2_1 A eco_credit0_n_e3 "QN0"
wire spare_east1_nand2_1 B eco_credit_high_e3 "credits\[2:1\] == 2'b10 when credits\[3\] is 1"
wire spare_east1_nand2_1 Y eco_credit_not_12_e3 "~(credits == 12) when credits\[3\] is 1"
move _48038_ D _19627_ eco_credit_not_12_e3 "~overflow compares with 12"

# Metal revision. read_data[12] of the configuration port loads through OA211 _54353_,
# (A1 | A2) & B & C, where A1 holds the register, B keeps its value while held and C is the
# inverted reset. A2 is the new value, AND2(state[4], bank read data bit 12), since bit 12 of
# the status word was 0. Outside state[4] the port loads the status word, so the new A2 is
# that AND or the inverted state[4], as for bit 11, which reads the bank count. The inverted
# state[4] is taken from the register's QN (_28169_, wired on M2 and M3) rather than from
# its buffered copy net7471, which runs on M5, so that the change keeps off M5. bank4 is the
# cluster nearest the register (about 55 um north of it).
take spare_bank4_ao22_0 "read data bit 12 with the status word's revision bit"
wire spare_bank4_ao22_0 A1 _28504_ "bank read data bit 12 in state\[4\]"
wire spare_bank4_ao22_0 A2 _28504_ "the same net, so that the pair is one input"
wire spare_bank4_ao22_0 B1 _28169_ "QN of state\[4\]: the status word is loaded"
wire spare_bank4_ao22_0 B2 _28169_ "the same net, so that the pair is one input"
wire spare_bank4_ao22_0 Y eco_status_revision "new value of read data bit 12"
move _54353_ A2 _28504_ eco_status_revision "register load takes the revision bit"
