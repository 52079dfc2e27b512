# -----------------------------------------------------------------------------
# synth_macros.tcl : black boxes and kept modules before synthesis
# -----------------------------------------------------------------------------
# Liberty gives the clock gate no function, so as a white box its gated clock
# would be undriven and every register behind it would be removed.
read_liberty -overwrite -lib -setattr liberty_cell {*}$::env(LIB_FILES) {*}$::env(MACRO_LIBS)

# The six BIST collars hold identical March registers. Flattened, synthesis
# merges them into one that drives every collar across the die, so each
# collar stays a module of its own.
setattr -mod -set keep_hierarchy 1 bist_collar*
