# Tool commands for the rrm flow

# Every tool call runs on a fixed thread count, so that repeated runs give the same results.
THREADS := 6
export NUM_CORES := $(THREADS)

# Synthesis: tools/synth.tcl BUILD_DIR SOURCE_LIST SDC
SYNTH = gatesyn tools/synth.tcl

# Layout stages, run as OpenROAD scripts
LAYOUT = laypnr -threads $(THREADS) -no_init -exit
# A constraint that matches nothing, or any other dropped or guessed input, stops this run.
# The flow script to run is given in STRICT_SCRIPT.
LAYOUT_STRICT = laypnr -threads $(THREADS) -no_init --no-guess -exit tools/strict.tcl

# Pictures come from OpenROAD itself, which reads the layout as DEF.
PICTURE = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_init -exit

TOOL_VERSIONS = gatesyn --version; laypnr --version; openroad -version
