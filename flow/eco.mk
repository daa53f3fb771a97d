.PHONY: eco eco-clock-pass eco-hold-bad eco-power-bad

# ECO stage on the routed database. It reads the final database and its extracted parasitics,
# swaps Vt on the paths under the setup margin with hold checked after each swap, moves the cells
# with slack to spare to RVT (flow/eco_power.tcl), and is then extracted, reported and streamed
# again as the flow variant eco.
ECO_RESULTS = $(FLOW_WORK)/results/asap7/pdv/eco
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco PDV_ECO_SETUP_MARGIN=$(PDV_ECO_SETUP_MARGIN) PDV_ECO_HOLD_MARGIN=$(PDV_ECO_HOLD_MARGIN) \
	PDV_ECO_HOLD_TARGET=$(PDV_ECO_HOLD_TARGET) PDV_ECO_HOLD_REPAIR=$(PDV_ECO_HOLD_REPAIR) PDV_ECO_HOLD_ROUNDS=$(PDV_ECO_HOLD_ROUNDS) \
	PDV_ECO_POWER_STEPS='$(PDV_ECO_POWER_STEPS)' PDV_ECO_POWER_MARGIN=$(PDV_ECO_POWER_MARGIN) \
	PDV_ECO_CLOCK_STEP=$(PDV_ECO_CLOCK_STEP) PDV_ECO_CLOCK_REACH=$(PDV_ECO_CLOCK_REACH)
# Margins in ps. Vt swaps for setup stop at PDV_ECO_HOLD_MARGIN of hold. Hold is repaired on the
# routed database until no endpoint is under PDV_ECO_HOLD_TARGET at any corner, which the block
# keeps for the parent's timing. The resizer aims at PDV_ECO_HOLD_REPAIR, since it sees the nets
# of its new buffers without their wires: in run hold-1 it aimed at 5 ps and four endpoints came
# out at 3.4 to 4.0 ps once routed and extracted, which cost a second round.
PDV_ECO_SETUP_MARGIN = 5
PDV_ECO_HOLD_MARGIN = 3
PDV_ECO_HOLD_TARGET = 5
PDV_ECO_HOLD_REPAIR = 7
# Each round's routing moves nets over its new cells, which can take a few ps from endpoints
# near them: route-23's third round mended two macro inputs and left a third at 4.7 ps.
PDV_ECO_HOLD_ROUNDS = 5
# The clock pass (flow/eco_clock.tcl) follows the first pass in a session of its own: a late leaf
# gate or split buffer takes its clock from a net whose driver lies within PDV_ECO_CLOCK_REACH um
# of it, so that the new wire adds little delay of its own. Release 1.5's layout is the first pass
# alone (PDV_ECO_CLOCK_STEP=0).
PDV_ECO_CLOCK_STEP = 1
PDV_ECO_CLOCK_REACH = 30
# Setup slack in ps that a cell must have, at each step of the leakage recovery in turn, to go to
# RVT. The steps are coarse where whole paths have room for RVT and fine near the margin, where
# most swaps of a step are undone again.
PDV_ECO_POWER_STEPS = 400 250 150 100 70 50 35 25 15
# The recovery keeps every endpoint that had it at the setup margin of the flow's own repair,
# SETUP_SLACK_MARGIN, so that the swaps leave the block the headroom it was closed with.
PDV_ECO_POWER_MARGIN = 10

# The clock pass reads the first pass's database, kept as 6_1_eco_repair.odb, and writes the
# stage's 6_1_fill.odb.
define eco_clock_pass
	mv $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_eco_repair.odb
	$(ECO_ORFS) PDV_ECO_PASS=clock run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_clock
	test -s $(ECO_RESULTS)/6_1_fill.odb
endef

# The stage is short and runs again whenever it is asked for, so it never rests on file dates.
eco: final
	rm -rf $(ECO_RESULTS) $(FLOW_WORK)/logs/asap7/pdv/eco $(FLOW_WORK)/reports/asap7/pdv/eco $(FLOW_WORK)/objects/asap7/pdv/eco
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_routed.odb
	cp $(FLOW_RESULTS)/6_final.spef $(ECO_RESULTS)/6_0_routed.spef
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO_ORFS) PDV_ECO_PASS=repair run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -s $(ECO_RESULTS)/6_1_fill.odb
ifeq ($(PDV_ECO_CLOCK_STEP),1)
	$(eco_clock_pass)
endif
	$(ECO_ORFS) do-6_final.sdc do-6_report do-gds
	test -s $(ECO_RESULTS)/6_final.gds

# The clock pass alone, on a stage whose first pass has run with PDV_ECO_CLOCK_STEP=0: its
# 6_1_fill.odb is the first pass's database.
eco-clock-pass:
	test -s $(ECO_RESULTS)/6_1_fill.odb
	test ! -e $(ECO_RESULTS)/6_1_eco_repair.odb
	$(eco_clock_pass)
	$(ECO_ORFS) do-6_final.sdc do-6_report do-gds
	test -s $(ECO_RESULTS)/6_final.gds

# The hold rounds must stop the stage when endpoints stay under the target. Given no round and a
# target of 50 ps on the final database, the stage must fail with that message before it writes a
# database. This target passes only if it does.
ECO_BAD = $(FLOW_WORK)/eco_bad
ECO_BAD_RESULTS = $(ECO_BAD)/results/asap7/pdv/eco

eco-hold-bad:
	rm -rf $(ECO_BAD)
	mkdir -p $(ECO_BAD_RESULTS)
	cp $(ECO_RESULTS)/6_final.odb $(ECO_BAD_RESULTS)/6_0_routed.odb
	cp $(ECO_RESULTS)/6_final.spef $(ECO_BAD_RESULTS)/6_0_routed.spef
	cp $(ECO_RESULTS)/6_final.sdc $(ECO_BAD_RESULTS)/6_1_fill.sdc
	! $(ORFS) WORK_HOME=$(ECO_BAD) FLOW_VARIANT=eco PDV_ECO_SETUP_MARGIN=$(PDV_ECO_SETUP_MARGIN) \
		PDV_ECO_HOLD_MARGIN=$(PDV_ECO_HOLD_MARGIN) PDV_ECO_HOLD_TARGET=50 PDV_ECO_HOLD_REPAIR=52 PDV_ECO_HOLD_ROUNDS=0 \
		PDV_ECO_CLOCK_STEP=0 PDV_ECO_CLOCK_REACH=$(PDV_ECO_CLOCK_REACH) \
		run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco > $(ECO_BAD)/eco.log 2>&1
	grep 'eco hold: [0-9]* endpoints still under 50 ps after 0 rounds' $(ECO_BAD)/eco.log
	test ! -e $(ECO_BAD_RESULTS)/6_1_fill.odb
	@echo "eco-hold-bad: the stage stopped on endpoints left under the hold target, as it must"

# Without RVT Liberty at every corner the leakage recovery must stop the stage before it writes a
# database. Hold is given a target that no endpoint misses, so that no round runs first.
ECO_POWER_BAD = $(FLOW_WORK)/eco_power_bad
ECO_POWER_BAD_RESULTS = $(ECO_POWER_BAD)/results/asap7/pdv/eco

eco-power-bad:
	rm -rf $(ECO_POWER_BAD)
	mkdir -p $(ECO_POWER_BAD_RESULTS)
	cp $(ECO_RESULTS)/6_final.odb $(ECO_POWER_BAD_RESULTS)/6_0_routed.odb
	cp $(ECO_RESULTS)/6_final.spef $(ECO_POWER_BAD_RESULTS)/6_0_routed.spef
	cp $(ECO_RESULTS)/6_final.sdc $(ECO_POWER_BAD_RESULTS)/6_1_fill.sdc
	! $(ECO_ORFS) WORK_HOME=$(ECO_POWER_BAD) ASAP7_USE_VT='LVT SLVT' PDV_ECO_HOLD_TARGET=-1000 \
		run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco > $(ECO_POWER_BAD)/eco.log 2>&1
	grep 'eco power: .*no RVT' $(ECO_POWER_BAD)/eco.log
	test ! -e $(ECO_POWER_BAD_RESULTS)/6_1_fill.odb
	@echo "eco-power-bad: the stage stopped without RVT Liberty, as it must"
