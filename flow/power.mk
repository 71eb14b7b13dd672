# POWER PROFILE
# Power by group and by unit, and the idle share of every unit and clock gate, from the bench's
# workload on the latest netlist of LEVEL (or POWER_NETLIST, with POWER_SPEF). The level's
# netlist stands in for its RTL, and sta reads the activity at the typical corner. Outside make
# signoff; a placed netlist gives estimates only.
PYTHON ?= python3
POWER_WORK ?= build/power_profile
POWER_NETLIST ?=
POWER_SPEF ?=
POWER_WINDOW ?= solve
POWER_THREADS ?= 4

.PHONY: power-profile
power-profile: | $(TYPICAL_LIBS)
	$(PYTHON) scripts/power_profile.py --level $(LEVEL) --work $(POWER_WORK) --window $(POWER_WINDOW) \
	  --threads $(POWER_THREADS) --libs '$(TYPICAL_LIBS) $(RAM_LIB)' \
	  $(if $(POWER_NETLIST),--netlist $(POWER_NETLIST)) $(if $(POWER_SPEF),--spef $(POWER_SPEF))
