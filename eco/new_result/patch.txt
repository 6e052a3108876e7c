# The new-result flag from spare cells, on release 1.2's routed netlist
#
# gate NAME TYPE PIN=NET ...   a spare gate of TYPE takes these connections
# flop NAME D=NET Q=NET        a spare scan flop; its Q net keeps its name and its scan load
# move INSTANCE PIN NET        an existing pin goes to another net
# first NET                    the net is routed alone, ahead of the others
#
# A net in angle brackets is new, or is the spare flop's Q net. NET|NET lists nets of equal
# function, and the one nearest the gate is taken. LOW is the group's tie-low net.
#
# Existing nets, each taken from a driver of drive 2 or more where one exists:
#   _01309_               register write (access and access_write)
#   net1279 ...           access_wdata[1], buffered
#   net2589               address bits 7:4 zero
#   _01303_               address bits 3:2 not zero
#   net1267, net1268      address bits 0 and 1, buffered
#   _02036_               address bits 1:0 not 01
#   _27657_               LAST_GAIN written (a result recorded, or the core reset)
#   net2738 ...           core reset, active low, buffered
#   _26447_ ...           address 0x04 (STATUS)
#   _26764_               read word bit 9, ahead of the answer mux
#   net4194               read word bit 8, inverted, ahead of the answer mux

# Acknowledge: COMMAND (0x03) written with bit 1 set
# A mux2 with A0 low, and an a21oi with B1 low, stand for an and2 and a nand2.
gate address_low3_n nand2 A=net1267 B=net1268 Y=<address_low3_n>
gate not_low3 or2 A=_01303_ B=<address_low3_n> X=<not_low3>
gate write_data1_n nand2 A=_01309_ B=net1280|net1279|net15169 Y=<write_data1_n>
gate write_low3 nor2 A=<not_low3> B=<write_data1_n> Y=<write_low3>
gate ack_result mux2 A0=LOW A1=net2589 S=<write_low3> X=<ack_result>

# VERSION (0x01) bit 8 into the read word
gate address_low1 nor2 A=_01303_ B=_02036_ Y=<address_low1>
gate version_n a21oi A1=net2589 A2=<address_low1> B1=LOW Y=<version_n>
gate read_word8_n and2 A=net4194 B=<version_n> X=<read_word8_n>
move _57217_ B1 <read_word8_n>

# The buffer of bit 8 is a buf_1, whose slew reaches the 0.5 ns limit at ss at about 100 um.
# The new wire that runs back beside it is routed first with wider spacing, so that the
# buffer's branch keeps clear of it.
first <read_word8_n>

# Flag: reset over set over clear
gate flag_kept mux2 A0=<new_result> A1=LOW S=<ack_result> X=<flag_kept>
gate flag_next_n o21ai A1=_27657_ A2=<flag_kept> B1=net2738|_01317_|_00704_|net2742|net2739 Y=<flag_next_n>
gate flag_next inv A=<flag_next_n> Y=<flag_next>
flop new_result D=<flag_next> Q=<new_result>

# STATUS bit 9 into the read word
gate read_word9_n a21oi A1=<new_result> A2=_26447_|_26448_|net2956 B1=_26764_ Y=<read_word9_n>
gate read_word9 inv A=<read_word9_n> Y=<read_word9>
move _57237_ B1 <read_word9>
