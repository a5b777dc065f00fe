# Replay withholds the trigger as a candidate after a zero first delta
#
#   repeated_d      = ~reset_local & (load ? first_zero : repeated & (delta_index == 0))
#   candidate_valid = active & issue_enabled & offset_in_page & ~repeated
#
# first_zero is the NOR of load_deltas[0][15:0]. The spare flop keeps
# repeated in its QN as repeated_n.

use pair_zero_0 nor2 u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use pair_zero_1 nor2 u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use pair_zero_2 nor2 u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use pair_zero_3 nor2 u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use triple_zero_0 nor3 u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use triple_zero_1 nor3 u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use high_set or2 u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use low_set nand3 u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use middle_set nand3 u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use lower_set or2 u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use first_zero aoi21 u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use load_n inv u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use index_nonzero nand2 u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use hold aoi21 u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use repeated_next mux2 u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use repeated_d and2 u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use repeated dff u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use candidate and2 u_replay/delta_index\[1\]$_SDFFCE_PP0P_

# Zero test of the first delta
net eco_replay_pair_zero_0
net eco_replay_pair_zero_1
net eco_replay_pair_zero_2
net eco_replay_pair_zero_3
net eco_replay_triple_zero_0
net eco_replay_triple_zero_1
net eco_replay_high_set
net eco_replay_low_set
net eco_replay_middle_set
net eco_replay_lower_set
net eco_replay_first_zero
connect pair_zero_0 A u_replay/load_deltas\[0\]
connect pair_zero_0 B u_replay/load_deltas\[1\]
connect pair_zero_0 Y eco_replay_pair_zero_0
connect pair_zero_1 A u_replay/load_deltas\[2\]
connect pair_zero_1 B u_replay/load_deltas\[3\]
connect pair_zero_1 Y eco_replay_pair_zero_1
connect pair_zero_2 A u_replay/load_deltas\[4\]
connect pair_zero_2 B u_replay/load_deltas\[5\]
connect pair_zero_2 Y eco_replay_pair_zero_2
connect pair_zero_3 A u_replay/load_deltas\[6\]
connect pair_zero_3 B u_replay/load_deltas\[7\]
connect pair_zero_3 Y eco_replay_pair_zero_3
connect triple_zero_0 A u_replay/load_deltas\[8\]
connect triple_zero_0 B u_replay/load_deltas\[9\]
connect triple_zero_0 C u_replay/load_deltas\[10\]
connect triple_zero_0 Y eco_replay_triple_zero_0
connect triple_zero_1 A u_replay/load_deltas\[11\]
connect triple_zero_1 B u_replay/load_deltas\[12\]
connect triple_zero_1 C u_replay/load_deltas\[13\]
connect triple_zero_1 Y eco_replay_triple_zero_1
connect high_set A u_replay/load_deltas\[14\]
connect high_set B u_replay/load_deltas\[15\]
connect high_set Y eco_replay_high_set
connect low_set A eco_replay_pair_zero_0
connect low_set B eco_replay_pair_zero_1
connect low_set C eco_replay_pair_zero_2
connect low_set Y eco_replay_low_set
connect middle_set A eco_replay_pair_zero_3
connect middle_set B eco_replay_triple_zero_0
connect middle_set C eco_replay_triple_zero_1
connect middle_set Y eco_replay_middle_set
connect lower_set A eco_replay_low_set
connect lower_set B eco_replay_middle_set
connect lower_set Y eco_replay_lower_set
connect first_zero A1 eco_replay_lower_set
connect first_zero A2 eco_replay_lower_set
connect first_zero B eco_replay_high_set
connect first_zero Y eco_replay_first_zero

# The flag, with the synchronous reset of its neighbours
net eco_replay_load_n
net eco_replay_index_nonzero
net eco_replay_hold
net eco_replay_repeated_next
net eco_replay_repeated_d
net eco_replay_repeated_n
connect load_n A u_replay/load
connect load_n Y eco_replay_load_n
connect index_nonzero A u_replay/delta_index_next\[0\]
connect index_nonzero B u_replay/_0016_
connect index_nonzero Y eco_replay_index_nonzero
connect hold A1 eco_replay_repeated_n
connect hold A2 eco_replay_repeated_n
connect hold B eco_replay_index_nonzero
connect hold Y eco_replay_hold
connect repeated_next A1 u_replay/load
connect repeated_next A2 eco_replay_first_zero
connect repeated_next B1 eco_replay_load_n
connect repeated_next B2 eco_replay_hold
connect repeated_next Y eco_replay_repeated_next
connect repeated_d A eco_replay_repeated_next
connect repeated_d B u_replay/_0015_
connect repeated_d Y eco_replay_repeated_d
connect repeated D eco_replay_repeated_d
connect repeated QN eco_replay_repeated_n

# The candidate withheld while the flag is set
net eco_replay_candidate_valid
connect candidate A candidate_valid
connect candidate B eco_replay_repeated_n
connect candidate Y eco_replay_candidate_valid
connect u_filter/_4648_ B eco_replay_candidate_valid
