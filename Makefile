TOP := gumi_wpc
BUILD := build/$(TOP)
DESIGN_JSON ?= design.json
SUBPHASES ?= 7

OPENROAD := openroad -no_init -exit
OPENROAD_PYTHON := openroad -python -no_init -exit
YOSYS := yosys

export BUILD_DIR := $(BUILD)
export DESIGN_JSON
export SUBPHASES
export TMPDIR := /tmp
export TERM ?= dumb
export QT_QPA_PLATFORM := offscreen

.PHONY: views synth floorplan pdn scan place_global place cts route_global route eco eco_round eco_fix eco_clock eco_modes gds pictures ci-flow ci-flow-bad check-floorplan check-floorplan-bad clean-flow

# flow, stage by stage; a stage reruns only when the content of its scripts, constraints or inputs changes

RTL_FILES = $(shell /usr/bin/python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
FLOW_LIB := flow/config.tcl flow/lib.tcl
FLOW_SDC := constraints/flow.sdc constraints/environment.sdc constraints/fast_ports.sdc constraints/interface.sdc
MODE_SDC := constraints/func.sdc constraints/shift.sdc constraints/capture.sdc

# parasitics of a routed stage at each corner, each in a session of its own
extract = { rm -f $(foreach corner,$(CORNERS),$(BUILD)/$(1)_$(corner).spef) && STAGE=$(1) CORNER=ss_100C_1v60 $(OPENROAD) flow/extract.tcl \
	&& STAGE=$(1) CORNER=tt_025C_1v80 $(OPENROAD) flow/extract.tcl \
	&& STAGE=$(1) CORNER=ff_n40C_1v95 $(OPENROAD) flow/extract.tcl; }
CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
# timing of a routed stage in one mode on its own extraction, one corner a session
mode_timing = { STAGE=$(1) MODE=$(2) CORNER=ss_100C_1v60 $(OPENROAD) flow/eco_timing.tcl \
	&& STAGE=$(1) MODE=$(2) CORNER=tt_025C_1v80 $(OPENROAD) flow/eco_timing.tcl \
	&& STAGE=$(1) MODE=$(2) CORNER=ff_n40C_1v95 $(OPENROAD) flow/eco_timing.tcl; }

# stage name, its output, its inputs, its command: the stamp holds the hash of the inputs and the command
# (a SPEF is hashed without its *DATE line, so that extracting an unchanged database again changes nothing after it)
define stage
	@mkdir -p $(BUILD)/stamps $(BUILD)/logs
	@hash=$$( (for file in $(3); do \
		case $$file in *.spef) echo "$$(sed '1,10{/^\*DATE /d}' $$file | md5sum | cut -d' ' -f1)  $$file";; *) md5sum $$file;; esac; \
		done; echo '$(4)') | md5sum | cut -d' ' -f1 ); \
	if [ -e $(2) ] && [ "$$hash" = "$$(cat $(BUILD)/stamps/$(1) 2>/dev/null)" ]; then \
		echo "$(1): inputs unchanged"; \
	else \
		echo "$(1): running, log in $(BUILD)/logs/$(1).log"; \
		start=$$(date +%s); \
		rm -f $(BUILD)/stamps/$(1); \
		$(4) > $(BUILD)/logs/$(1).log 2>&1 || { tail -n 30 $(BUILD)/logs/$(1).log; echo "$(1): failed"; exit 1; }; \
		echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
		echo "$$hash" > $(BUILD)/stamps/$(1); \
	fi
endef

views:
	$(call stage,views,$(BUILD)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef,flow/views.tcl,tclsh flow/views.tcl)

synth:
	$(call stage,synth,$(BUILD)/synth.v,flow/synth.tcl flow/abc_delay.script $(DESIGN_JSON) $(RTL_FILES),\
		SUBPHASES=$(SUBPHASES) $(YOSYS) -c flow/synth.tcl)
	@cat $(BUILD)/reports/synth_cells.txt

floorplan: views synth
	$(call stage,floorplan,$(BUILD)/floorplan.odb,$(FLOW_LIB) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
		flow/pins.csv $(BUILD)/synth.v $(BUILD)/views/*,$(OPENROAD) flow/floorplan.tcl)

pdn: floorplan
	$(call stage,pdn,$(BUILD)/pdn.odb,$(FLOW_LIB) flow/pdn.tcl $(BUILD)/floorplan.odb,$(OPENROAD) flow/pdn.tcl)

scan: pdn
	$(call stage,scan,$(BUILD)/scan.odb,$(FLOW_LIB) $(FLOW_SDC) flow/scan.tcl $(BUILD)/pdn.odb,$(OPENROAD) flow/scan.tcl)

place_global: scan
	$(call stage,place_global,$(BUILD)/place_global.odb,$(FLOW_LIB) $(FLOW_SDC) flow/place_global.tcl \
		flow/scan_stitch.tcl $(BUILD)/scan.odb,$(OPENROAD) flow/place_global.tcl)

place: place_global
	$(call stage,place,$(BUILD)/placed.odb,$(FLOW_LIB) $(FLOW_SDC) flow/place.tcl $(BUILD)/place_global.odb,\
		$(OPENROAD) flow/place.tcl)
	$(call stage,place_func,$(BUILD)/reports/place_func.txt,$(FLOW_LIB) $(FLOW_SDC) constraints/func.sdc \
		flow/report_timing.tcl $(BUILD)/placed.odb,MODE=func $(OPENROAD) flow/report_timing.tcl)
	$(call stage,place_shift,$(BUILD)/reports/place_shift.txt,$(FLOW_LIB) $(FLOW_SDC) constraints/shift.sdc \
		flow/report_timing.tcl $(BUILD)/placed.odb,MODE=shift $(OPENROAD) flow/report_timing.tcl)
	$(call stage,place_capture,$(BUILD)/reports/place_capture.txt,$(FLOW_LIB) $(FLOW_SDC) constraints/capture.sdc \
		flow/report_timing.tcl $(BUILD)/placed.odb,MODE=capture $(OPENROAD) flow/report_timing.tcl)
	@cat $(BUILD)/reports/place_timing.txt $(BUILD)/reports/place_func.txt $(BUILD)/reports/place_shift.txt \
		$(BUILD)/reports/place_capture.txt

cts: place
	$(call stage,cts,$(BUILD)/cts.odb,$(FLOW_LIB) $(FLOW_SDC) flow/cts.tcl flow/clock_tree.tcl flow/clock_nets.tcl \
		flow/route_clock.tcl flow/extract.tcl $(BUILD)/placed.odb,$(OPENROAD) flow/cts.tcl)
	$(call stage,extract_cts,$(BUILD)/cts_ff_n40C_1v95.spef,flow/lib.tcl flow/extract.tcl $(BUILD)/cts.odb,\
		$(call extract,cts))
	$(call stage,clocks_cts,$(BUILD)/reports/clocks_cts.txt,scripts/clock_report.sh scripts/clock_report.tcl \
		scripts/check_bank_clock.tcl $(MODE_SDC) $(FLOW_LIB) $(foreach corner,$(CORNERS),$(BUILD)/cts_$(corner).spef),\
		{ REPORT_DIR=$(BUILD)/clock_report_cts SPEF_PREFIX=$(BUILD)/cts bash scripts/clock_report.sh good $(BUILD)/cts.odb \
		> $(BUILD)/reports/clocks_cts.txt || true; })
	@grep -E '^(PASS|FAIL)|^CLOCK|^BANK' $(BUILD)/reports/clocks_cts.txt
	$(call stage,cts_func,$(BUILD)/reports/cts_func.txt,$(FLOW_LIB) $(FLOW_SDC) constraints/func.sdc \
		flow/report_timing.tcl $(BUILD)/cts.odb,STAGE=cts MODE=func $(OPENROAD) flow/report_timing.tcl)
	$(call stage,cts_shift,$(BUILD)/reports/cts_shift.txt,$(FLOW_LIB) $(FLOW_SDC) constraints/shift.sdc \
		flow/report_timing.tcl $(BUILD)/cts.odb,STAGE=cts MODE=shift $(OPENROAD) flow/report_timing.tcl)
	$(call stage,cts_capture,$(BUILD)/reports/cts_capture.txt,$(FLOW_LIB) $(FLOW_SDC) constraints/capture.sdc \
		flow/report_timing.tcl $(BUILD)/cts.odb,STAGE=cts MODE=capture $(OPENROAD) flow/report_timing.tcl)
	@cat $(BUILD)/reports/cts_timing.txt $(BUILD)/reports/cts_func.txt $(BUILD)/reports/cts_shift.txt \
		$(BUILD)/reports/cts_capture.txt

route_global: cts
	$(call stage,route_global,$(BUILD)/route_global.odb,$(FLOW_LIB) $(FLOW_SDC) flow/route_global.tcl flow/route_repair.tcl \
		flow/clock_nets.tcl $(BUILD)/cts.odb,{ $(OPENROAD) flow/route_global.tcl && $(OPENROAD) flow/route_repair.tcl; })
	$(call stage,paths_route_global,$(BUILD)/reports/route_global_func_path_units.txt,$(FLOW_LIB) $(FLOW_SDC) \
		constraints/func.sdc flow/report_paths.tcl $(BUILD)/route_global.odb,STAGE=route_global $(OPENROAD) flow/report_paths.tcl)
	@cat $(BUILD)/reports/route_global_timing.txt $(BUILD)/reports/route_global_func_path_units.txt

route: route_global
	$(call stage,route,$(BUILD)/final.odb,$(FLOW_LIB) $(FLOW_SDC) flow/route.tcl flow/route_access.tcl flow/clock_nets.tcl $(BUILD)/route_global.odb,\
		$(OPENROAD) flow/route.tcl)

# ECO rounds on the routed database, each on the parasitics extracted after the one before;
# they stop at the first round that makes no progress, and the electrical passes start from the
# last round that did, or from final.* when none did (flow/eco_rounds.sh).
# Each round routes every signal net again, 26 to 40 minutes. One round by default: in the
# density relief run the second round took 30 minutes and made no progress (53 slew pins against
# 51), and the electrical passes after the rounds take the slew and capacitance misses left
# (runs/density-relief.rst); ECO_ROUNDS=2 runs a second.
ECO_ROUNDS ?= 1
eco: route
	$(call stage,extract_final,$(BUILD)/final_ff_n40C_1v95.spef,flow/lib.tcl flow/extract.tcl $(BUILD)/final.odb,\
		$(call extract,final))
	$(call stage,paths_final,$(BUILD)/reports/final_func_path_units.txt,$(FLOW_LIB) $(FLOW_SDC) constraints/func.sdc \
		flow/report_paths.tcl $(BUILD)/final_ss_100C_1v60.spef,STAGE=final $(OPENROAD) flow/report_paths.tcl)
	$(call stage,final_func,$(BUILD)/reports/final_func_ff_n40C_1v95.txt,$(FLOW_LIB) $(FLOW_SDC) $(MODE_SDC) \
		flow/eco_timing.tcl $(foreach corner,$(CORNERS),$(BUILD)/final_$(corner).spef),$(call mode_timing,final,func))
	@kept=$$(ECO_ROUND_COMMAND="$(MAKE) --no-print-directory eco_round" bash flow/eco_rounds.sh $(ECO_ROUNDS) $(BUILD)/reports) \
		|| exit 1; echo "eco: electrical passes from $$kept"; \
	$(MAKE) --no-print-directory eco_fix INPUT=$$kept || exit 1; \
	$(MAKE) --no-print-directory eco_clock || exit 1; kept=eco_clock; \
	ln -sf $$kept.odb $(BUILD)/eco.odb; ln -sf $$kept.def $(BUILD)/eco.def; ln -sf $$kept.v $(BUILD)/eco.v; \
	for corner in $(CORNERS); do ln -sf $${kept}_$$corner.spef $(BUILD)/eco_$$corner.spef; done; \
	echo "eco: $$kept kept"; cat $(BUILD)/reports/eco_rounds.txt

# after the rounds, the nets still over their slew or capacitance limit at ss get a larger driver, or a
# buffer at their far loads with repeaters along a long wire, and only those nets are routed again;
# a second pass on the first one's extraction takes the nets that the first left over, or those
# that its antenna diodes put over (a pass with no net over keeps the database as it is)
eco_fix:
	$(call stage,eco_fix_1,$(BUILD)/eco_fix_1.odb,$(FLOW_LIB) $(MODE_SDC) $(FLOW_SDC) flow/eco_electrical.tcl flow/clock_nets.tcl \
		$(BUILD)/$(INPUT).odb $(BUILD)/$(INPUT)_ss_100C_1v60.spef,INPUT=$(INPUT) OUTPUT=eco_fix_1 $(OPENROAD) flow/eco_electrical.tcl)
	$(call stage,extract_eco_fix_1,$(BUILD)/eco_fix_1_ss_100C_1v60.spef,flow/lib.tcl flow/extract.tcl $(BUILD)/eco_fix_1.odb,\
		{ rm -f $(BUILD)/eco_fix_1_*.spef && STAGE=eco_fix_1 CORNER=ss_100C_1v60 $(OPENROAD) flow/extract.tcl; })
	$(call stage,eco_fix,$(BUILD)/eco_fix.odb,$(FLOW_LIB) $(MODE_SDC) $(FLOW_SDC) flow/eco_electrical.tcl flow/clock_nets.tcl \
		$(BUILD)/eco_fix_1.odb $(BUILD)/eco_fix_1_ss_100C_1v60.spef,INPUT=eco_fix_1 OUTPUT=eco_fix $(OPENROAD) flow/eco_electrical.tcl)
	$(call stage,extract_eco_fix,$(BUILD)/eco_fix_ff_n40C_1v95.spef,flow/lib.tcl flow/extract.tcl $(BUILD)/eco_fix.odb,\
		$(call extract,eco_fix))
	$(call stage,eco_fix_func,$(BUILD)/reports/eco_fix_func_ff_n40C_1v95.txt,$(FLOW_LIB) $(MODE_SDC) $(FLOW_SDC) \
		flow/eco_timing.tcl $(foreach corner,$(CORNERS),$(BUILD)/eco_fix_$(corner).spef),$(call mode_timing,eco_fix,func))
	@grep -H . $(BUILD)/reports/eco_fix_func_*_1v[0-9][0-9].txt

# last, a clock leaf with a register pin over the typical slew target gets a copy of its driver at
# the registers that lie apart from the rest (a pass with no leaf over keeps the database as it is)
eco_clock:
	$(call stage,eco_clock,$(BUILD)/eco_clock.odb,$(FLOW_LIB) constraints/func.sdc $(FLOW_SDC) flow/eco_clock.tcl flow/clock_nets.tcl \
		$(BUILD)/eco_fix.odb $(BUILD)/eco_fix_tt_025C_1v80.spef,INPUT=eco_fix OUTPUT=eco_clock $(OPENROAD) flow/eco_clock.tcl)
	$(call stage,extract_eco_clock,$(BUILD)/eco_clock_ff_n40C_1v95.spef,flow/lib.tcl flow/extract.tcl $(BUILD)/eco_clock.odb,\
		$(call extract,eco_clock))
	$(call stage,eco_clock_func,$(BUILD)/reports/eco_clock_func_ff_n40C_1v95.txt,$(FLOW_LIB) $(MODE_SDC) $(FLOW_SDC) \
		flow/eco_timing.tcl $(foreach corner,$(CORNERS),$(BUILD)/eco_clock_$(corner).spef),$(call mode_timing,eco_clock,func))
	@grep -H . $(BUILD)/reports/eco_clock_func_*_1v[0-9][0-9].txt

# one round: repair, legalization and routing of the changed nets, extraction, timing in the main mode
eco_round:
	$(call stage,eco_$(ROUND),$(BUILD)/eco_$(ROUND).odb,$(FLOW_LIB) $(MODE_SDC) $(FLOW_SDC) flow/eco.tcl flow/route_access.tcl flow/clock_nets.tcl \
		$(BUILD)/$(INPUT).odb $(foreach corner,$(CORNERS),$(BUILD)/$(INPUT)_$(corner).spef),\
		ROUND=$(ROUND) INPUT=$(INPUT) $(OPENROAD) flow/eco.tcl)
	$(call stage,extract_eco_$(ROUND),$(BUILD)/eco_$(ROUND)_ff_n40C_1v95.spef,flow/lib.tcl flow/extract.tcl \
		$(BUILD)/eco_$(ROUND).odb,$(call extract,eco_$(ROUND)))
	$(call stage,eco_$(ROUND)_func,$(BUILD)/reports/eco_$(ROUND)_func_ff_n40C_1v95.txt,$(FLOW_LIB) $(MODE_SDC) \
		$(FLOW_SDC) flow/eco_timing.tcl $(foreach corner,$(CORNERS),$(BUILD)/eco_$(ROUND)_$(corner).spef),\
		$(call mode_timing,eco_$(ROUND),func))

# the ECO database in every mode at every corner, on its own extraction
ECO_SPEF = $(foreach corner,$(CORNERS),$(BUILD)/eco_$(corner).spef)
eco_modes:
	$(call stage,eco_func,$(BUILD)/reports/eco_func_ff_n40C_1v95.txt,$(FLOW_LIB) $(FLOW_SDC) $(MODE_SDC) \
		flow/eco_timing.tcl $(ECO_SPEF),$(call mode_timing,eco,func))
	$(call stage,eco_shift,$(BUILD)/reports/eco_shift_ff_n40C_1v95.txt,$(FLOW_LIB) $(FLOW_SDC) $(MODE_SDC) \
		flow/eco_timing.tcl $(ECO_SPEF),$(call mode_timing,eco,shift))
	$(call stage,eco_capture,$(BUILD)/reports/eco_capture_ff_n40C_1v95.txt,$(FLOW_LIB) $(FLOW_SDC) $(MODE_SDC) \
		flow/eco_timing.tcl $(ECO_SPEF),$(call mode_timing,eco,capture))
	@grep -H . $(BUILD)/reports/eco_func_*_1v[0-9][0-9].txt $(BUILD)/reports/eco_shift_*_1v[0-9][0-9].txt $(BUILD)/reports/eco_capture_*_1v[0-9][0-9].txt

gds: eco
	$(call stage,gds,$(BUILD)/eco.gds,flow/gds.sh $(BUILD)/eco.def $(BUILD)/views/*.lef,bash flow/gds.sh)

# hand-off views of the ECO database, from the routed files as they stand; no stage of the flow reruns
HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := func shift capture
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

.PHONY: handoff check-handoff check-handoff-bad

handoff:
	@mkdir -p $(HANDOFF)
	$(call stage,handoff_layout,$(HANDOFF)/gumi_wpc.lef,$(FLOW_LIB) flow/handoff.tcl $(BUILD)/eco.odb $(BUILD)/eco.gds \
		$(BUILD)/views/*.lef,\
		$(OPENROAD) flow/handoff.tcl)
	$(call stage,handoff_func,$(HANDOFF)/gumi_wpc_func.sdc,$(FLOW_LIB) $(FLOW_SDC) constraints/func.sdc flow/handoff_sdc.tcl \
		$(BUILD)/eco.odb $(BUILD)/eco_*_*.spef,MODE=func $(OPENROAD) flow/handoff_sdc.tcl)
	$(call stage,handoff_shift,$(HANDOFF)/gumi_wpc_shift.sdc,$(FLOW_LIB) $(FLOW_SDC) constraints/shift.sdc flow/handoff_sdc.tcl \
		$(BUILD)/eco.odb $(BUILD)/eco_*_*.spef,MODE=shift $(OPENROAD) flow/handoff_sdc.tcl)
	$(call stage,handoff_capture,$(HANDOFF)/gumi_wpc_capture.sdc,$(FLOW_LIB) $(FLOW_SDC) constraints/capture.sdc \
		flow/handoff_sdc.tcl $(BUILD)/eco.odb $(BUILD)/eco_*_*.spef,MODE=capture $(OPENROAD) flow/handoff_sdc.tcl)
	$(call stage,handoff_ss_100C_1v60,$(HANDOFF)/gumi_wpc_ss_100C_1v60.lib,$(FLOW_LIB) flow/handoff_model.tcl flow/derate_view.py \
		$(HANDOFF)/gumi_wpc_func.sdc $(BUILD)/eco.odb $(BUILD)/eco_ss_100C_1v60.spef,\
		CORNER=ss_100C_1v60 $(OPENROAD) flow/handoff_model.tcl)
	$(call stage,handoff_tt_025C_1v80,$(HANDOFF)/gumi_wpc_tt_025C_1v80.lib,$(FLOW_LIB) flow/handoff_model.tcl flow/derate_view.py \
		$(HANDOFF)/gumi_wpc_func.sdc $(BUILD)/eco.odb $(BUILD)/eco_tt_025C_1v80.spef,\
		CORNER=tt_025C_1v80 $(OPENROAD) flow/handoff_model.tcl)
	$(call stage,handoff_ff_n40C_1v95,$(HANDOFF)/gumi_wpc_ff_n40C_1v95.lib,$(FLOW_LIB) flow/handoff_model.tcl flow/derate_view.py \
		$(HANDOFF)/gumi_wpc_func.sdc $(BUILD)/eco.odb $(BUILD)/eco_ff_n40C_1v95.spef,\
		CORNER=ff_n40C_1v95 $(OPENROAD) flow/handoff_model.tcl)
	$(MAKE) --no-print-directory check-handoff

check-handoff:
	@mkdir -p $(BUILD)/logs
	$(PYTHON) scripts/check_handoff.py --views $(HANDOFF) --def $(BUILD)/eco.def --corners $(HANDOFF_CORNERS) \
		--modes $(HANDOFF_MODES) | tee $(BUILD)/logs/check_handoff.log
	@grep -q '^HANDOFF CHECK PASS' $(BUILD)/logs/check_handoff.log

# the check must fail on views whose pins, size or clock arcs disagree, and on a missing file
check-handoff-bad:
	@rm -rf $(BUILD)/tests/handoff && mkdir -p $(BUILD)/tests
	$(PYTHON) tests/flow/damage_handoff.py $(HANDOFF) $(BUILD)/tests/handoff
	@if $(PYTHON) scripts/check_handoff.py --views $(BUILD)/tests/handoff --def $(BUILD)/eco.def --corners $(HANDOFF_CORNERS) \
		--modes $(HANDOFF_MODES) > $(BUILD)/tests/handoff.txt 2>&1; then echo "check-handoff-bad: check passed damaged views"; exit 1; fi
	@for fault in 'LEF size' 'directions of gumi_wpc.lef: reg_ack' 'pins of gumi_wpc_ff_n40C_1v95.lib' 'clk_wr arcs in gumi_wpc_ss_100C_1v60.lib' \
		'file gumi_wpc_pg.v'; do \
		grep -q "^FAIL  $$fault" $(BUILD)/tests/handoff.txt || { cat $(BUILD)/tests/handoff.txt; echo "check-handoff-bad: $$fault not reported"; exit 1; }; \
	done
	@echo "check-handoff-bad: every damaged view and the missing netlist fail as expected"

# integration notes: latency, power, IR drop and chain tables from a sign-off report and the flow's chain list;
# INTEGRATION_COMMIT is the commit of the run that wrote them
INTEGRATION_REPORT ?= build/signoff/full/report.json
INTEGRATION_CHAINS ?= $(BUILD)/scan_chains.txt
INTEGRATION_COMMIT ?= $(shell git rev-parse --short HEAD)
INTEGRATION_CHAINS_COMMIT ?= $(INTEGRATION_COMMIT)

.PHONY: integration-tables

integration-tables:
	$(PYTHON) scripts/integration_tables.py --report $(INTEGRATION_REPORT) --commit $(INTEGRATION_COMMIT) \
		--chains $(INTEGRATION_CHAINS) --chains-commit $(INTEGRATION_CHAINS_COMMIT) \
		--limits signoff/gumi_wpc.limits.toml --doc doc/integration.rst

# each mode at each corner in a plain sta session on the hand-off files alone, against the
# sign-off command's figures for the same database
HANDOFF_TIMING := $(BUILD)/handoff_timing
HANDOFF_REPORT ?= $(SIGNOFF_OUT)/report.json
handoff_timing = for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do echo $$mode $$corner; done; done \
	| xargs -P 4 -n 2 sh -c 'MODE=$$0 CORNER=$$1 HANDOFF=$(HANDOFF) HANDOFF_SDC=$(1)/gumi_wpc_$$0.sdc SRAM_VIEWS=$(BUILD)/views \
		sta -no_init -no_splash -exit scripts/handoff_timing.tcl > $(2)/$${0}_$$1.log 2>&1'; true

.PHONY: check-handoff-timing check-handoff-timing-bad check-handoff-timing-damaged check-handoff-model check-handoff-model-bad
.PHONY: handoff-model-flat

check-handoff-timing:
	@rm -rf $(HANDOFF_TIMING) && mkdir -p $(HANDOFF_TIMING) $(BUILD)/logs
	@$(call handoff_timing,$(HANDOFF),$(HANDOFF_TIMING))
	$(PYTHON) scripts/compare_handoff_timing.py --logs $(HANDOFF_TIMING) --report $(HANDOFF_REPORT) \
		--modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) | tee $(BUILD)/logs/check_handoff_timing.log
	@grep -q '^HANDOFF TIMING CHECK PASS' $(BUILD)/logs/check_handoff_timing.log

# the comparison must fail on constraints with a shorter clk_rd period and on constraints that source a file
check-handoff-timing-bad:
	@rm -rf $(BUILD)/tests/handoff_timing && mkdir -p $(BUILD)/tests/handoff_timing/period $(BUILD)/tests/handoff_timing/sourced
	@for mode in $(HANDOFF_MODES); do \
		sed 's/^create_clock -name clk_rd -period 11.1100 /create_clock -name clk_rd -period 10.0000 /' $(HANDOFF)/gumi_wpc_$$mode.sdc \
			> $(BUILD)/tests/handoff_timing/period/gumi_wpc_$$mode.sdc; \
		{ echo 'source /opt/signoff/sdc.tcl'; cat $(HANDOFF)/gumi_wpc_$$mode.sdc; } > $(BUILD)/tests/handoff_timing/sourced/gumi_wpc_$$mode.sdc; \
	done
	@$(MAKE) --no-print-directory HANDOFF_MODES=func HANDOFF_CORNERS=ss_100C_1v60 check-handoff-timing-damaged DAMAGE=period
	@$(MAKE) --no-print-directory HANDOFF_MODES=func HANDOFF_CORNERS=ss_100C_1v60 check-handoff-timing-damaged DAMAGE=sourced
	@grep -q '^func     ss_100C_1v60   setup .*FAIL$$' $(BUILD)/tests/handoff_timing/period.txt \
		|| { cat $(BUILD)/tests/handoff_timing/period.txt; echo "check-handoff-timing-bad: the shorter period not reported"; exit 1; }
	@grep -q '^FAIL  func ss_100C_1v60 setup: no figure from the hand-off session' $(BUILD)/tests/handoff_timing/sourced.txt \
		&& grep -q 'does not stand alone: source /opt/signoff/sdc.tcl' $(BUILD)/tests/handoff_timing/sourced/func_ss_100C_1v60.log \
		|| { cat $(BUILD)/tests/handoff_timing/sourced.txt; echo "check-handoff-timing-bad: the sourced file not reported"; exit 1; }
	@echo "check-handoff-timing-bad: the shorter period and the sourced file both fail as expected"

check-handoff-timing-damaged:
	@$(call handoff_timing,$(BUILD)/tests/handoff_timing/$(DAMAGE),$(BUILD)/tests/handoff_timing/$(DAMAGE))
	@if $(PYTHON) scripts/compare_handoff_timing.py --logs $(BUILD)/tests/handoff_timing/$(DAMAGE) --report $(HANDOFF_REPORT) \
		--modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) > $(BUILD)/tests/handoff_timing/$(DAMAGE).txt 2>&1; then \
		cat $(BUILD)/tests/handoff_timing/$(DAMAGE).txt; echo "check-handoff-timing-bad: $(DAMAGE) constraints passed"; exit 1; fi

# each corner's timing view against flat timing in func, on the netlist, parasitics and constraints
# that the view was written from
HANDOFF_MODEL := $(BUILD)/handoff_model
handoff_flat = for corner in $(HANDOFF_CORNERS); do echo $$corner; done \
	| xargs -P 3 -n 1 sh -c 'CORNER=$$0 HANDOFF=$(HANDOFF) SRAM_VIEWS=$(BUILD)/views MODEL_SDC=$(2)/handoff_model_$$0.sdc \
		sta -no_init -no_splash -exit scripts/handoff_model_flat.tcl > $(1)/flat_$$0.log 2>&1'; true
model_check = $(PYTHON) scripts/check_handoff_model.py --lib $(1)/gumi_wpc_$(3).lib --early-lib $(1)/gumi_wpc_$(3)_early.lib \
	--flat $(2)/flat_$(3).log --sdc $(BUILD)/handoff_model_$(3).sdc --corner $(3) --details $(2)/arcs_$(3).txt

check-handoff-model:
	@rm -rf $(HANDOFF_MODEL) && mkdir -p $(HANDOFF_MODEL) $(BUILD)/logs
	@$(call handoff_flat,$(HANDOFF_MODEL),$(BUILD))
	@for corner in $(HANDOFF_CORNERS); do $(call model_check,$(HANDOFF),$(HANDOFF_MODEL),$${corner}); done 2>&1 \
		| tee $(BUILD)/logs/check_handoff_model.log
	@! grep -q '^HANDOFF MODEL CHECK .* FAIL' $(BUILD)/logs/check_handoff_model.log \
		&& [ $$(grep -c '^HANDOFF MODEL CHECK .* PASS' $(BUILD)/logs/check_handoff_model.log) -eq $(words $(HANDOFF_CORNERS)) ]

# Against flat timing with the derates the slow views must agree, and a copy whose rd_valid setup arc for
# a rising input reads 9.99999 ns must fail on that arc alone. Against flat timing without the derates
# every group must fail.
check-handoff-model-bad:
	@rm -rf $(BUILD)/tests/handoff_model && mkdir -p $(BUILD)/tests/handoff_model/damaged $(BUILD)/tests/handoff_model/underated
	@cp $(BUILD)/handoff_model_ss_100C_1v60.sdc $(BUILD)/tests/handoff_model
	@grep -v '^set_timing_derate' $(BUILD)/handoff_model_ss_100C_1v60.sdc > $(BUILD)/tests/handoff_model/underated/handoff_model_ss_100C_1v60.sdc
	@perl -0pe 's/(pin\("rd_valid"\).*?timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")[^"]*/$${1}9.99999/s' \
		$(HANDOFF)/gumi_wpc_ss_100C_1v60.lib > $(BUILD)/tests/handoff_model/damaged/gumi_wpc_ss_100C_1v60.lib
	@cp $(HANDOFF)/gumi_wpc_ss_100C_1v60_early.lib $(BUILD)/tests/handoff_model/damaged
	@! cmp -s $(HANDOFF)/gumi_wpc_ss_100C_1v60.lib $(BUILD)/tests/handoff_model/damaged/gumi_wpc_ss_100C_1v60.lib \
		|| { echo "check-handoff-model-bad: the arc was not damaged"; exit 1; }
	@$(MAKE) --no-print-directory HANDOFF_CORNERS=ss_100C_1v60 handoff-model-flat FLAT_OUT=$(BUILD)/tests/handoff_model
	@$(MAKE) --no-print-directory HANDOFF_CORNERS=ss_100C_1v60 handoff-model-flat FLAT_OUT=$(BUILD)/tests/handoff_model/underated
	@cp $(BUILD)/tests/handoff_model/flat_ss_100C_1v60.log $(BUILD)/tests/handoff_model/damaged
	@$(call model_check,$(HANDOFF),$(BUILD)/tests/handoff_model,ss_100C_1v60) > $(BUILD)/tests/handoff_model/check.txt 2>&1 \
		|| { cat $(BUILD)/tests/handoff_model/check.txt; echo "check-handoff-model-bad: the views failed with derates"; exit 1; }
	@if $(call model_check,$(BUILD)/tests/handoff_model/damaged,$(BUILD)/tests/handoff_model/damaged,ss_100C_1v60) \
		> $(BUILD)/tests/handoff_model/damaged/check.txt 2>&1; then \
		cat $(BUILD)/tests/handoff_model/damaged/check.txt; echo "check-handoff-model-bad: the damaged view passed"; exit 1; fi
	@[ "$$(grep '^FAIL' $(BUILD)/tests/handoff_model/damaged/arcs_ss_100C_1v60.txt)" != "" ] \
		&& ! grep '^FAIL' $(BUILD)/tests/handoff_model/damaged/arcs_ss_100C_1v60.txt \
		| grep -v -q '^FAIL  rd_valid clk_rd setup rise in gumi_wpc_ss_100C_1v60.lib: model 9.99999 ns' \
		|| { cat $(BUILD)/tests/handoff_model/damaged/check.txt; echo "check-handoff-model-bad: the damaged arc not reported alone"; exit 1; }
	@if $(call model_check,$(HANDOFF),$(BUILD)/tests/handoff_model/underated,ss_100C_1v60) \
		> $(BUILD)/tests/handoff_model/underated/check.txt 2>&1; then \
		cat $(BUILD)/tests/handoff_model/underated/check.txt; echo "check-handoff-model-bad: the views passed without derates"; exit 1; fi
	@[ $$(awk '$$1 == "ss_100C_1v60" && $$(NF-3) > 0' $(BUILD)/tests/handoff_model/underated/check.txt | wc -l) -eq 8 ] \
		|| { cat $(BUILD)/tests/handoff_model/underated/check.txt; echo "check-handoff-model-bad: a group passed without derates"; exit 1; }
	@echo "check-handoff-model-bad: the views agree with derates, the damaged arc fails alone, and every group fails without derates"

handoff-model-flat:
	@$(call handoff_flat,$(FLAT_OUT),$(FLAT_OUT))

# layout pictures of the placed and routed databases for the run records
pictures:
	STAGE=placed $(OPENROAD) flow/picture.tcl
	STAGE=eco $(OPENROAD) flow/picture.tcl
	STAGE=eco $(OPENROAD) flow/picture_clock.tcl

# ci: through global placement, then the constraint, macro and supply checks and the floorplan targets
ci-flow: place_global
	@status=0; for mode in flow func shift capture; do \
		CI_MODE=$$mode $(OPENROAD) flow/ci_checks.tcl > $(BUILD)/logs/ci_$$mode.log 2>&1 || status=1; \
		grep -E '^(PASS|FAIL|CI )' $(BUILD)/logs/ci_$$mode.log; \
		grep -q "^CI $$mode PASS" $(BUILD)/logs/ci_$$mode.log || status=1; \
	done; exit $$status
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(BUILD)/place_global.odb

# the constraint checks must fail on an SDC with a name that matches nothing and an output left without a delay
ci-flow-bad: place_global
	@if CI_MODE=func CI_SDC=tests/flow/bad_constraints.sdc $(OPENROAD) flow/ci_checks.tcl > $(BUILD)/logs/ci_bad.log 2>&1; \
		then echo "ci-flow-bad: checks passed a bad SDC"; exit 1; fi
	@grep -q '^FAIL  tests/flow/bad_constraints.sdc read cleanly' $(BUILD)/logs/ci_bad.log \
		&& grep -q '^FAIL  func: every endpoint constrained: wr_gate' $(BUILD)/logs/ci_bad.log \
		|| { grep -E '^(PASS|FAIL)' $(BUILD)/logs/ci_bad.log; echo "ci-flow-bad: faults not reported"; exit 1; }
	@echo "ci-flow-bad: the unmatched name and the unconstrained output both fail as expected"

CHECK_DB ?= $(BUILD)/placed.odb
check-floorplan:
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --db $(CHECK_DB) 2>&1 | grep -E '^(PASS|FAIL|FLOORPLAN)' \
		| tee $(BUILD)/logs/check_floorplan.log
	@grep -q '^FLOORPLAN CHECK PASS' $(BUILD)/logs/check_floorplan.log

# the check must fail on a macro turned the wrong way, a pin moved to the wrong side, a pin moved one track
# along its side and a capture flop moved away from its pin, on a pin list with a pin left out, two pins in one
# place and a pin on the wrong layer, and on wrong settings
check-floorplan-bad: place_global
	@mkdir -p $(BUILD)/tests
	$(OPENROAD) tests/flow/damage_floorplan.tcl > $(BUILD)/logs/damage_floorplan.log 2>&1
	@if $(OPENROAD_PYTHON) scripts/check_floorplan.py --db $(BUILD)/tests/damaged.odb > $(BUILD)/tests/damaged.txt 2>&1; \
		then echo "check-floorplan-bad: check passed a damaged floorplan"; exit 1; fi
	@grep -q '^FAIL  macro orientation' $(BUILD)/tests/damaged.txt \
		&& grep -q '^FAIL  pin sides as listed: 1 differ, first rd_valid north, listed south' $(BUILD)/tests/damaged.txt \
		&& grep -q '^FAIL  pin positions as listed.*: 1 differ, first reg_ack at' $(BUILD)/tests/damaged.txt \
		&& grep -q '^FAIL  pin order along each side as listed: south 25: clk_rd placed, rd_valid listed' $(BUILD)/tests/damaged.txt \
		&& grep -q '^FAIL  capture flop within 100 um' $(BUILD)/tests/damaged.txt \
		|| { cat $(BUILD)/tests/damaged.txt; echo "check-floorplan-bad: damage not reported"; exit 1; }
	@sed -e '/^stat_error,/d' -e 's/^clk_wr,south,27,/clk_wr,south,26,/' -e 's/^scan_clk,north,\([0-9]*\),met2,/scan_clk,north,\1,met3,/' \
		flow/pins.csv > $(BUILD)/tests/bad_pins.csv
	@if $(OPENROAD_PYTHON) scripts/check_floorplan.py --db $(BUILD)/place_global.odb --pins $(BUILD)/tests/bad_pins.csv \
		> $(BUILD)/tests/bad_pins.txt 2>&1; then echo "check-floorplan-bad: check passed a bad pin list"; exit 1; fi
	@grep -q '^FAIL  every signal port placed once and in the pin list.*not listed: stat_error' $(BUILD)/tests/bad_pins.txt \
		&& grep -q '^FAIL  pin list: .*south orders are not 1 to 60' $(BUILD)/tests/bad_pins.txt \
		&& grep -q '^FAIL  pin layers as listed: 1 differ, first scan_clk met2, listed met3' $(BUILD)/tests/bad_pins.txt \
		|| { cat $(BUILD)/tests/bad_pins.txt; echo "check-floorplan-bad: bad pin list not reported"; exit 1; }
	@if $(OPENROAD_PYTHON) scripts/check_floorplan.py --db $(BUILD)/place_global.odb --config tests/flow/bad_config.tcl \
		> $(BUILD)/tests/bad_config.txt 2>&1; then echo "check-floorplan-bad: check passed bad settings"; exit 1; fi
	@grep -q '^FAIL  setting max_signal_layer' $(BUILD)/tests/bad_config.txt \
		|| { cat $(BUILD)/tests/bad_config.txt; echo "check-floorplan-bad: bad settings not reported"; exit 1; }
	@echo "check-floorplan-bad: damaged floorplan, bad pin list and bad settings all fail as expected"

clean-flow:
	rm -rf $(BUILD)

# verification: reference model, own checks and the sign-off function checks

PYTHON ?= /usr/bin/python3
SIGNOFF_CONFIG := signoff/gumi_wpc.toml
SIGNOFF_JOBS ?= 8

.PHONY: cases model-test check-occ check-sram-model check-locator check-reset-x check-mutant-proofs check-scan-shift check-clocks
.PHONY: check-eco-rounds
.PHONY: check-clocks-bad check-clock-sense-bad clock-net-lengths check-density check-density-bad
.PHONY: bench mutants early tests ci ci-scan-shift signoff signoff-run own-checks check-macro-inputs check-macro-inputs-bad
.PHONY: check-pulses-gate check-pulses-gate-bad

cases:
	$(PYTHON) model/gen_cases.py --subphases $(SUBPHASES)

model-test:
	cd model && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m unittest

check-occ:
	bash tests/occ/run.sh

check-sram-model:
	bash tests/sram_model/run.sh

check-locator:
	bash tests/locator/run.sh

check-reset-x:
	bash tests/reset_x/run.sh all

# the ECO stage's choice of database for each sequence of round verdicts
check-eco-rounds:
	bash tests/eco_rounds/run.sh all

# mutants that no port shows, proved equivalent to the RTL; three caught mutants must fail
check-mutant-proofs:
	bash tests/mutant_proofs/run.sh all

# scan shift through every chain of a stitched database's netlist; CI reads the globally placed one
SCAN_DB ?= $(BUILD)/eco.odb
check-scan-shift:
	SCAN_DB=$(SCAN_DB) $(OPENROAD) tests/scan_shift/write_netlist.tcl
	bash tests/scan_shift/run.sh all build/scan_shift/gumi_wpc.v $(BUILD)/scan_chains.txt

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/mutants

early: place_global
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place_global.odb --out build/signoff/early

# insertion and skew for each domain, mode and corner, and the bank capture clocks against clk1,
# on the parasitics extracted at each corner (CLOCK_SPEF_PREFIX_CORNER.spef)
CLOCK_DB ?= $(BUILD)/eco.odb
CLOCK_SPEF_PREFIX ?= $(BUILD)/eco
check-clocks:
	SPEF_PREFIX=$(CLOCK_SPEF_PREFIX) bash scripts/clock_report.sh good $(CLOCK_DB)

check-clocks-bad:
	SPEF_PREFIX=$(CLOCK_SPEF_PREFIX) bash scripts/clock_report.sh bad $(CLOCK_DB)

# clock nets above the leaves routed over 1.2 times their pin span, each against a single-trunk
# tree over its pins
clock-net-lengths:
	@mkdir -p $(BUILD)/reports
	CLOCK_DB=$(CLOCK_DB) OUTPUT=$(BUILD)/reports/clock_net_lengths.txt $(OPENROAD) scripts/clock_net_lengths.tcl

# the kit's clear-area density deck on the GDS, and on a copy with met2 over the whole die
DENSITY_GDS ?= $(BUILD)/eco.gds
check-density:
	bash scripts/check_density.sh $(DENSITY_GDS) $(BUILD)/density

check-density-bad:
	@rm -rf $(BUILD)/tests/density && mkdir -p $(BUILD)/tests/density
	$$PYTHON_EXE tests/flow/fill_metal.py $(DENSITY_GDS) $(BUILD)/tests/density/filled.gds
	@if bash scripts/check_density.sh $(BUILD)/tests/density/filled.gds $(BUILD)/tests/density > $(BUILD)/tests/density.txt 2>&1; \
		then cat $(BUILD)/tests/density.txt; echo "check-density-bad: met2 over the whole die passed"; exit 1; fi
	@grep -q '^FAIL density: m2 clear area 0.000' $(BUILD)/tests/density.txt \
		&& grep -q '^FAIL density: the deck reports [0-9]* shapes' $(BUILD)/tests/density.txt \
		|| { cat $(BUILD)/tests/density.txt; echo "check-density-bad: the filled met2 not reported"; exit 1; }
	@echo "check-density-bad: met2 over the whole die fails as expected"

# the tree stage's clock sense check, on a tree with one inverter too many
check-clock-sense-bad:
	CLOCK_DB=$(BUILD)/cts.odb $(OPENROAD) scripts/clock_sense_bad.tcl

# transition at every macro data, address, mask and select pin, each corner on its extracted parasitics;
# the bad input makes the driver of one pin a delay cell
MACRO_DB ?= $(BUILD)/eco.odb
MACRO_SPEF_PREFIX ?= $(BUILD)/eco
check-macro-inputs:
	@status=0; for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
		CORNER=$$corner CHECK_DB=$(MACRO_DB) SPEF=$(MACRO_SPEF_PREFIX)_$$corner.spef $(OPENROAD) scripts/check_macro_inputs.tcl \
			> $(BUILD)/logs/macro_inputs_$$corner.log 2>&1; rc=$$?; \
		grep -E '^(PASS|FAIL) macro_inputs' $(BUILD)/logs/macro_inputs_$$corner.log \
			|| { echo "FAIL macro_inputs: $$corner did not run, log $(BUILD)/logs/macro_inputs_$$corner.log"; rc=1; }; \
		[ $$rc = 0 ] || status=1; \
	done; exit $$status

check-macro-inputs-bad:
	@if DAMAGE=u_bank_0.u_shift_sram.u_macro CORNER=ss_100C_1v60 CHECK_DB=$(MACRO_DB) SPEF=$(MACRO_SPEF_PREFIX)_ss_100C_1v60.spef \
		$(OPENROAD) scripts/check_macro_inputs.tcl > $(BUILD)/logs/macro_inputs_bad.log 2>&1; \
		then echo "check-macro-inputs-bad: a delay cell at a macro pin passed"; exit 1; fi
	@grep -q '^FAIL macro_inputs: .* at u_bank_0.u_shift_sram.u_macro/addr1\[0\]' $(BUILD)/logs/macro_inputs_bad.log \
		|| { tail -n 5 $(BUILD)/logs/macro_inputs_bad.log; echo "check-macro-inputs-bad: damage not reported"; exit 1; }
	@echo "check-macro-inputs-bad: the delay cell at u_bank_0.u_shift_sram.u_macro/addr1[0] fails as expected"

# both controllers on the routed netlist with SDF at ss and ff, pulse counts and widths at the tree roots;
# the bad input damages the clk_rd controller in the carved netlist
PULSE_DB ?= $(BUILD)/eco.odb
PULSE_SPEF_PREFIX ?= $(BUILD)/eco
check-pulses-gate:
	bash tests/occ_gate/run.sh good $(PULSE_DB) $(PULSE_SPEF_PREFIX)

check-pulses-gate-bad:
	bash tests/occ_gate/run.sh bad $(PULSE_DB) $(PULSE_SPEF_PREFIX)

tests: model-test check-occ check-sram-model check-locator check-reset-x check-mutant-proofs check-eco-rounds

# the README's test command
ci: tests bench mutants ci-flow ci-flow-bad check-floorplan-bad early ci-scan-shift

ci-scan-shift: place_global
	$(MAKE) --no-print-directory check-scan-shift SCAN_DB=$(BUILD)/place_global.odb

# the full sign-off: every stage to GDS, the command in every mode and corner, then the own checks
# on the routed design; a failure of one does not stop the others, and the target fails if any did
SIGNOFF_OUT := build/signoff/full
signoff: gds
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

own-checks:
	@status=0; \
	for target in tests "check-scan-shift SCAN_DB=$(BUILD)/eco.odb" "check-clocks CLOCK_DB=$(BUILD)/eco.odb" \
		"check-clocks-bad CLOCK_DB=$(BUILD)/eco.odb" check-clock-sense-bad "check-floorplan CHECK_DB=$(BUILD)/eco.odb" \
		check-macro-inputs check-macro-inputs-bad check-pulses-gate check-pulses-gate-bad handoff check-handoff-timing \
		check-handoff-timing-bad check-handoff-model check-handoff-model-bad check-handoff-bad check-density check-density-bad; do \
		$(MAKE) --no-print-directory $$target || { status=1; echo "own-checks: $$target failed"; }; \
	done; exit $$status
