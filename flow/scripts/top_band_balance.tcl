# band register tree balanced again on global-route parasitics
# On placement estimates the tree's hook left the band's registers within 63 ps at SS, and on global-route
# parasitics they spread over 262 ps, the latest on the feeds under the lookup core, whose upper clock nets cross
# the densest part of the band. The branches are delayed again with the routes' delays, before the trunk.
set ::hlu_balance_routed 1
source [file join [file dirname [info script]] top_cts_balance.tcl]
set ::hlu_balance_routed 0
