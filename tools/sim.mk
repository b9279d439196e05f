# Simulator commands for the checks

# Four-state run of a testbench, compiled and run at once, with the units' assertions in
XPROP_SIM = poppy sim --seed 1 $(addprefix -D ,$(RTL_DEFINES))

# Four-state run of the locked testbench with a bound monitor, on one thread from the project's root.
# Arguments: file list, cell library, top, plusargs. The cell library gives only the modules that the
# other files use, and an $error or a failed assertion ends the run with exit 1.
bench_sim = poppy sim --seed 1 --threads 1 $(addprefix -D ,$(RTL_DEFINES)) -I . -f $(1) -v $(2) --top $(3) $(4)
