# Simulator commands for the checks

# Four-state run of a testbench, compiled and run at once, with the units' assertions in
XPROP_SIM = poppy sim --seed 1
