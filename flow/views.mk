.PHONY: views views-read views-read-bad

# Hand-off views. Each timing view is written in a session with only its own corner loaded.
VIEWS = $(CURDIR)/build/views
VIEWS_RESULTS = $(ECO_RESULTS)
VIEWS_SOURCES = $(addprefix $(VIEWS_RESULTS)/6_final.,odb spef gds)

# The views are written from the final database as it stands, and the flow is run first only
# when that database is missing. A rerun decided on file dates could replace a signed-off
# database with another one.
views: $(if $(filter-out $(wildcard $(VIEWS_SOURCES)),$(VIEWS_SOURCES)),eco)
	mkdir -p $(VIEWS)
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS)/pdv.gds
	for corner in ss tt ff; do cp $(VIEWS_RESULTS)/6_final.spef $(VIEWS)/pdv_$$corner.spef; done
	for view in ss tt ff shift_ss shift_ff func shift; do \
		$(ORFS) run NUM_CORES=2 RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$view \
			PDV_VIEW=$$view PDV_VIEWS=$(VIEWS) PDV_VIEWS_RESULTS=$(VIEWS_RESULTS) || exit 1; \
	done

# Views read back as a parent reads them: LEF and Liberty in one session for each corner, the
# GDS with KLayout, and each mode's SDC on the netlist view. Use make -o views views-read to read
# the views in $(VIEWS) as they are.
VIEWS_READ_WORK = $(CURDIR)/build/views_read
VIEWS_READ = openroad -exit -no_init -no_splash -threads 2 $(CURDIR)/scripts/read_views.tcl
# The kit's SRAM macros have no layout, and the flow streams them as empty cells.
VIEWS_GDS_EMPTY = $(shell sed -n 's/^export GDS_ALLOW_EMPTY = //p' $(CURDIR)/flow/config.mk)
VIEWS_READ_GDS = $(PYTHON_EXE) $(CURDIR)/scripts/read_views_gds.py --allow-empty '$(VIEWS_GDS_EMPTY)'
VIEWS_READ_SDC = openroad -exit -no_init -no_splash -threads 2 $(CURDIR)/scripts/read_views_sdc.tcl

views-read: views
	mkdir -p $(VIEWS_READ_WORK)
	status=0; \
	for corner in ss tt ff; do \
		PDV_VIEWS=$(VIEWS) PDV_VIEWS_CORNER=$$corner PDV_VIEWS_WORK=$(VIEWS_READ_WORK) \
			$(VIEWS_READ) > $(VIEWS_READ_WORK)/read_$$corner.log 2>&1 || status=1; \
		grep -E '^(views-read|Error)' $(VIEWS_READ_WORK)/read_$$corner.log; \
	done; \
	for corner in ss ff; do \
		PDV_VIEWS=$(VIEWS) PDV_VIEWS_MODE=shift PDV_VIEWS_CORNER=$$corner PDV_VIEWS_WORK=$(VIEWS_READ_WORK) \
			$(VIEWS_READ) > $(VIEWS_READ_WORK)/read_shift_$$corner.log 2>&1 || status=1; \
		grep -E '^(views-read|Error)' $(VIEWS_READ_WORK)/read_shift_$$corner.log; \
	done; \
	$(VIEWS_READ_GDS) $(VIEWS) > $(VIEWS_READ_WORK)/read_gds.log 2>&1 || status=1; \
	grep -E '^(views-read|Traceback|\w*Error)' $(VIEWS_READ_WORK)/read_gds.log; \
	for mode in func shift; do \
		PDV_VIEWS=$(VIEWS) PDV_VIEWS_MODE=$$mode PDV_VIEWS_WORK=$(VIEWS_READ_WORK) \
			$(VIEWS_READ_SDC) > $(VIEWS_READ_WORK)/read_$$mode.log 2>&1 || status=1; \
		grep -E '^(views-read|Error)' $(VIEWS_READ_WORK)/read_$$mode.log; \
	done; \
	exit $$status

# The check must fail on a LEF without the pin shot_valid, on an SS Liberty without the setup
# arc of res_ready, on an SS shift Liberty without the setup arc of scan_in[0], on a GDS whose
# top cell is renamed, on a GDS whose outline is 1 um wider than the LEF, on the empty SRAM cells
# when they are not allowed, on a func SDC with shot_valid misspelt once, and on a func SDC with
# the maximum input delay of shot_valid 5 ps over the source. This target passes only if it fails
# on each, for that cause.
VIEWS_BAD = $(VIEWS_READ_WORK)/bad

# a timing model without the setup arc of one pin
VIEWS_DROP_SETUP = awk -v pin='pin("$(1)")' 'index($$0, pin) { inside = 1 } \
	inside && /^      timing\(\)/ { held = $$0; next } \
	held != "" { held = held "\n" $$0; \
		if ($$0 ~ /^      }$$/) { if (held !~ /setup_rising/) print held; else inside = 0; held = "" } \
		next } \
	{ print }'

views-read-bad:
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)
	sed '/^  PIN shot_valid$$/,/^  END shot_valid$$/d' $(VIEWS)/pdv.lef > $(VIEWS_BAD)/pdv.lef
	test $$(grep -c '^  PIN ' $(VIEWS_BAD)/pdv.lef) -eq $$(($$(grep -c '^  PIN ' $(VIEWS)/pdv.lef) - 1))
	$(call VIEWS_DROP_SETUP,res_ready) $(VIEWS)/pdv_ss.lib > $(VIEWS_BAD)/pdv_ss.lib
	test $$(grep -c setup_rising $(VIEWS_BAD)/pdv_ss.lib) -eq $$(($$(grep -c setup_rising $(VIEWS)/pdv_ss.lib) - 1))
	! PDV_VIEWS=$(VIEWS) PDV_VIEWS_LEF=$(VIEWS_BAD)/pdv.lef PDV_VIEWS_CORNER=ss PDV_VIEWS_WORK=$(VIEWS_BAD) \
		$(VIEWS_READ) > $(VIEWS_BAD)/lef.log 2>&1
	grep '^views-read' $(VIEWS_BAD)/lef.log
	grep -q '^views-read ss: port shot_valid is in the Liberty and not in the LEF' $(VIEWS_BAD)/lef.log
	! PDV_VIEWS=$(VIEWS) PDV_VIEWS_LIB=$(VIEWS_BAD)/pdv_ss.lib PDV_VIEWS_CORNER=ss PDV_VIEWS_WORK=$(VIEWS_BAD) \
		$(VIEWS_READ) > $(VIEWS_BAD)/lib.log 2>&1
	grep '^views-read' $(VIEWS_BAD)/lib.log
	grep -q '^views-read ss: res_ready has no setup or hold arc to clk' $(VIEWS_BAD)/lib.log
	$(call VIEWS_DROP_SETUP,scan_in[0]) $(VIEWS)/pdv_shift_ss.lib > $(VIEWS_BAD)/pdv_shift_ss.lib
	test $$(grep -c setup_rising $(VIEWS_BAD)/pdv_shift_ss.lib) -eq $$(($$(grep -c setup_rising $(VIEWS)/pdv_shift_ss.lib) - 1))
	! PDV_VIEWS=$(VIEWS) PDV_VIEWS_MODE=shift PDV_VIEWS_LIB=$(VIEWS_BAD)/pdv_shift_ss.lib PDV_VIEWS_CORNER=ss \
		PDV_VIEWS_WORK=$(VIEWS_BAD) $(VIEWS_READ) > $(VIEWS_BAD)/shift_lib.log 2>&1
	grep '^views-read' $(VIEWS_BAD)/shift_lib.log
	grep -q '^views-read shift_ss: scan_in\[0\] has no setup or hold arc to clk' $(VIEWS_BAD)/shift_lib.log
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
		layout.top_cell().name = "pdv_block"; layout.write(sys.argv[2])' $(VIEWS)/pdv.gds $(VIEWS_BAD)/pdv_renamed.gds
	! $(VIEWS_READ_GDS) $(VIEWS) --gds $(VIEWS_BAD)/pdv_renamed.gds > $(VIEWS_BAD)/gds_renamed.log 2>&1
	grep '^views-read' $(VIEWS_BAD)/gds_renamed.log
	grep -q '^views-read gds: .* has the top cells pdv_block, not pdv alone' $(VIEWS_BAD)/gds_renamed.log
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); top = layout.top_cell(); \
		outline = top.dbbox(); top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, outline.right + 1, outline.top)); \
		layout.write(sys.argv[2])' $(VIEWS)/pdv.gds $(VIEWS_BAD)/pdv_wide.gds
	! $(VIEWS_READ_GDS) $(VIEWS) --gds $(VIEWS_BAD)/pdv_wide.gds > $(VIEWS_BAD)/gds_wide.log 2>&1
	grep '^views-read' $(VIEWS_BAD)/gds_wide.log
	grep -q '^views-read gds: the bounding box is .* um, not the LEF SIZE' $(VIEWS_BAD)/gds_wide.log
	rm $(VIEWS_BAD)/pdv_renamed.gds $(VIEWS_BAD)/pdv_wide.gds
	! $(PYTHON_EXE) $(CURDIR)/scripts/read_views_gds.py $(VIEWS) > $(VIEWS_BAD)/gds_empty.log 2>&1
	grep -q '^views-read gds: master fakeram7_64x256 (2 in the netlist) is an empty cell in the GDS$$' $(VIEWS_BAD)/gds_empty.log
	sed '0,/{shot_valid}/s//{shot_vaild}/' $(VIEWS)/pdv_func.sdc > $(VIEWS_BAD)/pdv_func.sdc
	test $$(grep -c shot_vaild $(VIEWS_BAD)/pdv_func.sdc) -eq 1
	! PDV_VIEWS=$(VIEWS) PDV_VIEWS_MODE=func PDV_VIEWS_SDC=$(VIEWS_BAD)/pdv_func.sdc PDV_VIEWS_WORK=$(VIEWS_BAD) \
		$(VIEWS_READ_SDC) > $(VIEWS_BAD)/sdc.log 2>&1
	grep '^views-read' $(VIEWS_BAD)/sdc.log
	grep -q "^views-read sdc: func: .* port 'shot_vaild' not found" $(VIEWS_BAD)/sdc.log
	sed '0,/^\(set_input_delay \)450\.0000\( .* -max .*\[get_ports {shot_valid}\]\)$$/s//\1455.0000\2/' \
		$(VIEWS)/pdv_func.sdc > $(VIEWS_BAD)/pdv_func_delay.sdc
	test $$(diff $(VIEWS)/pdv_func.sdc $(VIEWS_BAD)/pdv_func_delay.sdc | grep -c '^[<>]') -eq 2
	test $$(grep -c '^set_input_delay 455\.0000 .*{shot_valid}' $(VIEWS_BAD)/pdv_func_delay.sdc) -eq 1
	! PDV_VIEWS=$(VIEWS) PDV_VIEWS_MODE=func PDV_VIEWS_SDC=$(VIEWS_BAD)/pdv_func_delay.sdc PDV_VIEWS_WORK=$(VIEWS_BAD) \
		$(VIEWS_READ_SDC) > $(VIEWS_BAD)/sdc_delay.log 2>&1
	grep '^views-read' $(VIEWS_BAD)/sdc_delay.log
	grep -q '^views-read sdc: func: set_input_delay -max on shot_valid is 455\.0000, 450\.0000 in ' $(VIEWS_BAD)/sdc_delay.log
	@echo "views-read-bad: the check failed on each bad view for its cause, as it must"
