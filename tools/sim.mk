SIM ?= poppy

# four-state runs, from an unknown start
SIM_FOUR_STATE = $(SIM) sim --threads 4 --timescale 1ns/1ps

# The cell models carry 10 ps precision, which would round the 1.176 ns clock
# to 1.18 ns, so netlist runs override every time scale.
SIM_GATES = $(SIM) sim --threads 4 --timescale-override 1ns/1ps

sim_top = --top $(1)

# two-state from a random start of module $(2), seed $(1)
sim_random_start = --two-state=random:$(1) --two-state-module $(2)

# SAIF of scope $(2) from tick $(3), ending the run at tick $(4)
SIM_TICKS_PER_NS = 1000
sim_activity = --activity $(1) --activity-scope $(2) --activity-from $(3) -timeout $(4)
sim_status = --status $(1) --status-ended

# a run that had no error and was ended by its time-out at tick $(2)
sim_ended_at = test "$$(tr '\n' ' ' < $(1))" = "stopped 0 timeout $(2) "

# The simulator escapes dots and dollars in SAIF names, which the power
# reader then takes as part of the name.
sim_saif_names = sed -e 's/\\\././g' -e 's/\\\$$/$$/g' $(1) > $(2)
