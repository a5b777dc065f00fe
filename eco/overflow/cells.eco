# Replay withholds every candidate equal to the trigger (rtl.patch)
#
# The change keeps the trigger's offset in the page for the whole walk (six
# flops) and compares each candidate's offset with it. Synthesized without
# ABC it takes 6 flops, 17 XOR, 12 AND, 11 OR and 7 NOT gates. Within 70 um
# of the replay registers the clusters hold 12 free xor2 and 10 free and2, so
# the change cannot be made from spares. The lines below take its spares by
# kind; the stage stops at the first one it cannot find. With
# ECO_METAL_ALLOW_BASE_CHANGE=1 it adds the missing cells instead, and the
# sign-off's frozen check must then fail on the base layers. The wiring is
# left out, because the change is never made this way.

use trigger_dff_0 dff u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use trigger_dff_1 dff u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use trigger_dff_2 dff u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use trigger_dff_3 dff u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use trigger_dff_4 dff u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use trigger_dff_5 dff u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use trigger_xor2_0 xor2 u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use trigger_xor2_1 xor2 u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use trigger_xor2_2 xor2 u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use trigger_xor2_3 xor2 u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use trigger_xor2_4 xor2 u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use trigger_xor2_5 xor2 u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use trigger_xor2_6 xor2 u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use trigger_xor2_7 xor2 u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use trigger_xor2_8 xor2 u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use trigger_xor2_9 xor2 u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use trigger_xor2_10 xor2 u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use trigger_xor2_11 xor2 u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use trigger_xor2_12 xor2 u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use trigger_xor2_13 xor2 u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use trigger_xor2_14 xor2 u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use trigger_xor2_15 xor2 u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use trigger_xor2_16 xor2 u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use trigger_and2_0 and2 u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use trigger_and2_1 and2 u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use trigger_and2_2 and2 u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use trigger_and2_3 and2 u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use trigger_and2_4 and2 u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use trigger_and2_5 and2 u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use trigger_and2_6 and2 u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use trigger_and2_7 and2 u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use trigger_and2_8 and2 u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use trigger_and2_9 and2 u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use trigger_and2_10 and2 u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use trigger_and2_11 and2 u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use trigger_or2_0 or2 u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use trigger_or2_1 or2 u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use trigger_or2_2 or2 u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use trigger_or2_3 or2 u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use trigger_or2_4 or2 u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use trigger_or2_5 or2 u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use trigger_or2_6 or2 u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use trigger_or2_7 or2 u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use trigger_or2_8 or2 u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use trigger_or2_9 or2 u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use trigger_or2_10 or2 u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use trigger_inv_0 inv u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use trigger_inv_1 inv u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use trigger_inv_2 inv u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use trigger_inv_3 inv u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use trigger_inv_4 inv u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use trigger_inv_5 inv u_replay/delta_index\[1\]$_SDFFCE_PP0P_
use trigger_inv_6 inv u_replay/delta_index\[1\]$_SDFFCE_PP0P_
