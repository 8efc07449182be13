# synthesis
SYNTH = gatesyn
SYNTH_THREADS = 4
SYNTH_EFFORT = high
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# place and route, OpenROAD's commands and Tcl
PNR = laypnr
PNR_THREADS = 4
PNR_RUN = $(PNR) -no_init -no_splash -threads $(PNR_THREADS) -exit

# simulation
SIM = poppy
SIM_RUN = $(SIM) sim
# toggles and high time of every net below one scope, unpacked arrays too, as a SAIF file
SIM_ACTIVITY = --activity $(1) --activity-scope $(2) +vcd_arrays

# equivalence
EQUIV = eqcheck
EQUIV_RUN = $(EQUIV) --config

# gate-level and four-state checks
SIM_TOP = --top
SIM_OPTIONS = -f tools/sim_options.f
