# Previous-lap heads are dead in the last 64 slots of a lap
#
#   lookup_tail (next)   = &slot[10:6]
#   lookup_live[w] (new) = lookup_live[w] & (lookup_older[w] | ~lookup_tail)
#
# The spare flop keeps lookup_tail in its QN as tail_n.

use slot_high_n nand3 u_train/u_index/resolve_live\[0\]$_DFF_P_
use slot_low_n nand2 u_train/u_index/resolve_live\[0\]$_DFF_P_
use tail_next nor2 u_train/u_index/resolve_live\[0\]$_DFF_P_
use tail dff u_train/u_index/resolve_live\[0\]$_DFF_P_
use keep_0 or2 u_train/u_index/resolve_live\[0\]$_DFF_P_
use keep_1 or2 u_train/u_index/resolve_live\[0\]$_DFF_P_
use live_0 and2 u_train/u_index/resolve_live\[0\]$_DFF_P_
use live_1 and2 u_train/u_index/resolve_live\[0\]$_DFF_P_
use live_n_2 oai21 u_train/u_index/resolve_live\[0\]$_DFF_P_
use live_n_3 oai21 u_train/u_index/resolve_live\[0\]$_DFF_P_
use live_2 inv u_train/u_index/resolve_live\[0\]$_DFF_P_
use live_3 inv u_train/u_index/resolve_live\[0\]$_DFF_P_

# Tail of the lap
net eco_index_slot_high_n
net eco_index_slot_low_n
net eco_index_tail_next
net eco_index_tail_n
connect slot_high_n A u_train/u_index/slot\[10\]
connect slot_high_n B u_train/u_index/slot\[9\]
connect slot_high_n C u_train/u_index/slot\[8\]
connect slot_high_n Y eco_index_slot_high_n
connect slot_low_n A u_train/u_index/slot\[7\]
connect slot_low_n B u_train/u_index/slot\[6\]
connect slot_low_n Y eco_index_slot_low_n
connect tail_next A eco_index_slot_high_n
connect tail_next B eco_index_slot_low_n
connect tail_next Y eco_index_tail_next
connect tail D eco_index_tail_next
connect tail QN eco_index_tail_n

# Liveness of ways 0 and 1
net eco_index_keep_0
net eco_index_keep_1
net eco_index_live_0
net eco_index_live_1
connect keep_0 A u_train/u_index/lookup_older\[0\]
connect keep_0 B eco_index_tail_n
connect keep_0 Y eco_index_keep_0
connect keep_1 A u_train/u_index/lookup_older\[1\]
connect keep_1 B eco_index_tail_n
connect keep_1 Y eco_index_keep_1
connect live_0 A u_train/u_index/lookup_live\[0\]
connect live_0 B eco_index_keep_0
connect live_0 Y eco_index_live_0
connect live_1 A u_train/u_index/lookup_live\[1\]
connect live_1 B eco_index_keep_1
connect live_1 Y eco_index_live_1
connect u_train/u_index/resolve_live\[0\]$_DFF_P_ D eco_index_live_0
connect u_train/u_index/resolve_live\[1\]$_DFF_P_ D eco_index_live_1

# Liveness of ways 2 and 3
net eco_index_live_n_2
net eco_index_live_n_3
net eco_index_live_2
net eco_index_live_3
connect live_n_2 A1 u_train/u_index/lookup_older\[2\]
connect live_n_2 A2 eco_index_tail_n
connect live_n_2 B u_train/u_index/lookup_live\[2\]
connect live_n_2 Y eco_index_live_n_2
connect live_n_3 A1 u_train/u_index/lookup_older\[3\]
connect live_n_3 A2 eco_index_tail_n
connect live_n_3 B u_train/u_index/lookup_live\[3\]
connect live_n_3 Y eco_index_live_n_3
connect live_2 A eco_index_live_n_2
connect live_2 Y eco_index_live_2
connect live_3 A eco_index_live_n_3
connect live_3 Y eco_index_live_3
connect u_train/u_index/resolve_live\[2\]$_DFF_P_ D eco_index_live_2
connect u_train/u_index/resolve_live\[3\]$_DFF_P_ D eco_index_live_3
