# Tool commands for the rrm flow

# Every tool call runs on a fixed thread count, so that repeated runs give the same results.
THREADS := 8
export NUM_CORES := $(THREADS)

# Synthesis: tools/synth.tcl BUILD_DIR SOURCE_LIST SDC
SYNTH = gatesyn tools/synth.tcl

# Layout stages, run as OpenROAD scripts
LAYOUT = laypnr -threads $(THREADS) -no_init -exit
# Options that only this router takes are set in a hook that the flow scripts source.
export TOOL_HOOKS := tools/hooks.tcl
# A constraint that matches nothing, or any other dropped or guessed input, stops this run.
# The flow script to run is given in STRICT_SCRIPT.
LAYOUT_STRICT = laypnr -threads $(THREADS) -no_init --no-guess -exit tools/strict.tcl

# Pictures come from OpenROAD itself, which reads the layout as DEF.
PICTURE = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_init -exit

TOOL_VERSIONS = gatesyn --version; laypnr --version; openroad -version; z3 --version

# The GDS is merged by KLayout, which takes its inputs from GDS_* variables in the environment.
GDS_MERGE = klayout -zz -r flow/merge_gds.py

# Sign-off runs on four jobs, so that a whole run fits in memory beside other work.
SIGNOFF = signoff run signoff/rrm.toml -j 4
