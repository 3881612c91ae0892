# Nets of the metal-only fix stay on M2 to M4 in the incremental route, since the router otherwise lifts legs of
# 30 um to M5 and above. Sourced by flow/meco.tcl, where touched holds the nets.
set_net_routing -layers M2-M4 [lmap net [dict values $touched] { $net getName }]
