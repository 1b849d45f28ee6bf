# Global route layer adjustments

# Keep more of M2 and M3 free for pin access. The first detailed route left
# 13,772 faults in the bank and 17,997 in the hub after its first pass, nearly
# all on M2 and M3 next to cell pins, while global routing had filled M4 to a
# quarter and M6 to a twentieth of their tracks in the bank. The higher
# adjustments move the longer wires up.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.20

# Reserve less of M3 in the bank. Its M3 demand is 259,000 tracks, which at
# 0.45 is 80% of the whole layer on average and more between the SRAM
# columns, where global routing did not clear its overflow in 30 rounds.
if {$::env(DESIGN_NAME) eq "srf_bank"} {
  set_global_routing_layer_adjustment M3 0.35
} else {
  set_global_routing_layer_adjustment M3 0.45
}
