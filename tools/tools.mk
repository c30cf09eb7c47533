# tools of the flow, and the options that are theirs alone

THREADS ?= 8

# synthesis: gatesyn, driven by tools/synth.tcl through SYNTH_* variables
SYNTH = gatesyn --run-record $(@D)/synth.run.json tools/synth.tcl
SYNTH_VERSION = gatesyn --version

# place and route: laypnr runs the OpenROAD scripts of flow/
PNR = laypnr -exit
# in CI a constraint that matches nothing, or any other dropped or guessed
# object, ends the run with a non-zero code
PNR_STRICT = laypnr --no-guess $(addprefix --allow ,$(PNR_ALLOW)) -exit
# the kit's RVT fast-corner library (the 250407 revision behind the 211120
# name) and the slow one differ in the timing groups of XOR2x2, XNOR2x1 and
# XNOR2x2 A to Y, which are then timed by the groups that both have
PNR_ALLOW = STA-1122:XOR2x2_ASAP7_75t_R STA-1122:XNOR2x1_ASAP7_75t_R STA-1122:XNOR2x2_ASAP7_75t_R
PNR_VERSION = laypnr -version
# setup repair after the top's clock tree and global route: laypnr otherwise
# sizes every cell together before detailed routing, paths that met included,
# and -few_cells limits it to the cells of failing paths
PNR_REPAIR_SETUP = -few_cells
# the 1 GHz grade: the top's setup repair after placement sizes every cell
# but keeps the logic as synthesized; laypnr otherwise rebuilds cones of
# logic, and took the isolation gates at the tile pins apart
PNR_REPAIR_GRADE_PLACE = -skip_pin_swap

# simulation: poppy, four states
SIM = poppy sim
SIM_VERSION = poppy --version

# equivalence: eqcheck, through tools/equiv.sh
EQUIV = tools/equiv.sh
EQUIV_VERSION = eqcheck --version

# every tool of the flow is on the path
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
