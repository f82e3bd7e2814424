# Tool commands

# Threads a run: the chip's stages take eight, the block's four
THREADS := $(if $(filter fmx_chip,$(LEVEL)),8,4)

# Synthesis reads its settings from the environment
SYNTHESIZE = gatesyn tools/synth.tcl

# The chip's area trial maps its logic at high effort, which also builds at the default
# effort and keeps the better of the two
SYNTH_ARGS := $(if $(AREA_TRIAL),-effort high)

# Place and route takes OpenROAD's Tcl; the hook holds its own settings
PNR = laypnr -exit -no_splash -threads $(THREADS)
PNR_HOOK = tools/hooks/pnr_setup.tcl

# Equivalence: reference from the RTL, then the job
EQUIV_REFERENCE = gatesyn ref
EQUIV_JOB = python3 tools/hooks/equiv_job.py
EQUIV = eqcheck --config

# Simulation
SIMULATE = poppy sim

# One bench run on one simulation thread and one build thread
SIMULATE_ONE = $(SIMULATE) --threads 1 --build-threads 1

# Router warnings that mean a constraint matched nothing
UNMATCHED_CONSTRAINT = \[WARNING STA-[0-9]+\] .*(not found|does nothing)

# Mapping of a small patch onto the cell types of a spare cluster
MAP_SPARES = gatesyn tools/map_spares.tcl
