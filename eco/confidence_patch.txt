# Output confidence of a malformed group's words
#
# Each confidence bit into the output stage's skid and output registers,
# cleared while the group at the head of the output stage is malformed.
# The normalizer's confidence registers give the complement at QN, and the
# malformed bit of the group at the head reaches skid_data[29] at its D, so
# each bit is one NOR2. The reference netlist reads the same: its word
# assembly is NOR2(final_confidence QN, malformed) into both registers.
# NET FUNCTION A=PIN B=PIN replaces=PIN (INSTANCE/PIN: the net that the pin
# drives; @INSTANCE/PIN: the net on an input pin)
eco_confidence_0 nor2 A=u_back_end.u_normalizer.final_confidence[0]$_DFF_P_/QN B=@u_back_end.u_output.skid_data[29]$_DFF_P_/D replaces=@u_back_end.u_output.skid_data[16]$_DFF_P_/D
eco_confidence_1 nor2 A=u_back_end.u_normalizer.final_confidence[1]$_DFF_P_/QN B=@u_back_end.u_output.skid_data[29]$_DFF_P_/D replaces=@u_back_end.u_output.skid_data[17]$_DFF_P_/D
eco_confidence_2 nor2 A=u_back_end.u_normalizer.final_confidence[2]$_DFF_P_/QN B=@u_back_end.u_output.skid_data[29]$_DFF_P_/D replaces=@u_back_end.u_output.skid_data[18]$_DFF_P_/D
eco_confidence_3 nor2 A=u_back_end.u_normalizer.final_confidence[3]$_DFF_P_/QN B=@u_back_end.u_output.skid_data[29]$_DFF_P_/D replaces=@u_back_end.u_output.skid_data[19]$_DFF_P_/D
eco_confidence_4 nor2 A=u_back_end.u_normalizer.final_confidence[4]$_DFF_P_/QN B=@u_back_end.u_output.skid_data[29]$_DFF_P_/D replaces=@u_back_end.u_output.skid_data[20]$_DFF_P_/D
eco_confidence_5 nor2 A=u_back_end.u_normalizer.final_confidence[5]$_DFF_P_/QN B=@u_back_end.u_output.skid_data[29]$_DFF_P_/D replaces=@u_back_end.u_output.skid_data[21]$_DFF_P_/D
eco_confidence_6 nor2 A=u_back_end.u_normalizer.final_confidence[6]$_DFF_P_/QN B=@u_back_end.u_output.skid_data[29]$_DFF_P_/D replaces=@u_back_end.u_output.skid_data[22]$_DFF_P_/D
eco_confidence_7 nor2 A=u_back_end.u_normalizer.final_confidence[7]$_DFF_P_/QN B=@u_back_end.u_output.skid_data[29]$_DFF_P_/D replaces=@u_back_end.u_output.skid_data[23]$_DFF_P_/D
