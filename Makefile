SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

FLOW := build/flow
KIT := build/kit
LOGS := $(FLOW)/logs
OPENROAD := openroad -exit -no_init -no_splash
export QT_QPA_PLATFORM := offscreen

# timing STAGE [SPEF_PREFIX]: both modes of a stage's database, one session each
define timing
	for mode in func shift; do \
	    TIMING_ODB=$(FLOW)/$(1).odb TIMING_SPEF=$(2) TIMING_MODE=$$mode TIMING_REPORT=$(FLOW)/$(1)_$$mode.rpt \
	        $(OPENROAD) flow/timing.tcl > $(LOGS)/$(1)_$$mode.log 2>&1 || { tail -20 $(LOGS)/$(1)_$$mode.log; exit 1; }; \
	    head -5 $(FLOW)/$(1)_$$mode.rpt; \
	done
endef

# run_openroad SCRIPT LOG
define run_openroad
	@mkdir -p $(LOGS)
	$(OPENROAD) $(1) > $(LOGS)/$(2).log 2>&1 || { grep -v ORD-2011 $(LOGS)/$(2).log | tail -20; exit 1; }
endef

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

SDC := constraints/vtu_func.sdc constraints/vtu_shift.sdc constraints/vtu_common.sdc
PIN_ORDERS := floorplan/west.pins floorplan/east.pins floorplan/south.pins


.PHONY: write-burst write-burst-released write-burst-case eco-scan-case eco-rtl eco-tb eco-synth eco-stage eco-final eco-gds eco-views ci bench xcheck xcheck-eco hazard hazard-eco hazard-case hazard-eco-case reset-race reset-race-released reset-race-case reset-race-echo-case reset-race-sender-case kit synth floorplan pdn gpl place scan cts grt route antenna eco final gds views flow-check check-clock check-clock-case check-clock-split-case check-kit check-floorplan check-floorplan-case clean-flow FORCE
FORCE:

kit: $(KIT)/kit.done
synth: $(FLOW)/synth/vtu.v
floorplan: $(FLOW)/floorplan.odb
pdn: $(FLOW)/pdn.odb
gpl: $(FLOW)/gpl.odb
place: $(FLOW)/repair.odb
scan: $(FLOW)/scan.odb
cts: $(FLOW)/cts.odb
grt: $(FLOW)/grt.odb
route: $(FLOW)/route.odb
antenna: $(FLOW)/antenna.odb
eco: $(FLOW)/eco.odb
final: $(FLOW)/final.odb
gds: $(FLOW)/final.gds
views: build/views/vtu.lef

# Each stage runs again when the content of its inputs changes, whatever the
# dates say. A stamp holds the hash of the stage's files and of the stamp of
# the stage before it, and is rewritten only when that hash moves. The new
# hash goes to a file of the shell's own, since the sign-off steps run
# several makes side by side.
define stamp
	@mkdir -p $(dir $@)
	@cat $(filter-out FORCE,$(1)) | sha256sum > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm -f $@.new.$$$$; else mv -f $@.new.$$$$ $@; echo "$(notdir $@) changed"; fi
endef

$(FLOW)/kit.hash: FORCE
	$(call stamp,flow/kit_view.tcl)

$(KIT)/kit.done: $(FLOW)/kit.hash
	tclsh flow/kit_view.tcl $(KIT)
	touch $@

$(FLOW)/synth.hash: $(FLOW)/kit.hash FORCE
	$(call stamp,$^ flow/config.mk $(RTL_FILES))

# synthesis
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       VTU_RTL_FILES="$(abspath $(RTL_FILES))" NUM_CORES=8
ORFS_RESULTS = $(FLOW)/orfs/results/sky130hd/vtu/base
ORFS_REPORTS = $(FLOW)/orfs/reports/sky130hd/vtu/base

$(FLOW)/synth/vtu.v: $(FLOW)/synth.hash | $(KIT)/kit.done
	@mkdir -p $(LOGS)
	$(ORFS) clean_synth > /dev/null
	$(ORFS) synth > $(LOGS)/synth.log 2>&1 || { tail -30 $(LOGS)/synth.log; exit 1; }
	mkdir -p $(dir $@)
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_REPORTS)/synth_stat.txt $(FLOW)/synth_stat.txt

# floorplan, power grid, placement and timing repair
$(FLOW)/floorplan.hash: $(FLOW)/synth.hash FORCE
	$(call stamp,$< flow/floorplan.tcl $(PIN_ORDERS))

$(FLOW)/floorplan.odb: $(FLOW)/floorplan.hash | $(FLOW)/synth/vtu.v
	$(call run_openroad,flow/floorplan.tcl,floorplan)

$(FLOW)/pdn.hash: $(FLOW)/floorplan.hash FORCE
	$(call stamp,$< flow/pdn.tcl)

$(FLOW)/pdn.odb: $(FLOW)/pdn.hash | $(FLOW)/floorplan.odb
	$(call run_openroad,flow/pdn.tcl,pdn)

$(FLOW)/gpl.hash: $(FLOW)/pdn.hash FORCE
	$(call stamp,$< flow/common.tcl flow/place.tcl $(SDC))

$(FLOW)/gpl.odb: export PLACE_STEPS = global
$(FLOW)/gpl.odb: $(FLOW)/gpl.hash | $(FLOW)/pdn.odb
	$(call run_openroad,flow/place.tcl,gpl)

$(FLOW)/place.odb: export PLACE_STEPS = detail
$(FLOW)/place.odb: $(FLOW)/gpl.hash | $(FLOW)/gpl.odb
	$(call run_openroad,flow/place.tcl,place)

$(FLOW)/repair.hash: $(FLOW)/gpl.hash FORCE
	$(call stamp,$< flow/repair.tcl)

$(FLOW)/repair.odb: $(FLOW)/repair.hash | $(FLOW)/place.odb
	$(call run_openroad,flow/repair.tcl,repair)
	TIMING_MODE=func $(OPENROAD) flow/repair.tcl > $(LOGS)/timing_func.log 2>&1
	TIMING_MODE=shift $(OPENROAD) flow/repair.tcl > $(LOGS)/timing_shift.log 2>&1

# scan chains
$(FLOW)/scan.hash: $(FLOW)/repair.hash FORCE
	$(call stamp,$< flow/scan.tcl)

$(FLOW)/scan.odb: $(FLOW)/scan.hash | $(FLOW)/repair.odb
	$(call run_openroad,flow/scan.tcl,scan)

# clock tree and timing repair
$(FLOW)/cts.hash: $(FLOW)/scan.hash FORCE
	$(call stamp,$< flow/corners.tcl flow/cts.tcl $(SDC))

$(FLOW)/cts.odb: $(FLOW)/cts.hash | $(FLOW)/scan.odb
	$(call run_openroad,flow/cts.tcl,cts)
	$(call timing,cts)

# routing
$(FLOW)/grt.hash: $(FLOW)/cts.hash FORCE
	$(call stamp,$< flow/route.tcl flow/routing.tcl)

$(FLOW)/grt.odb: export ROUTE_STEPS = global
$(FLOW)/grt.odb: $(FLOW)/grt.hash | $(FLOW)/cts.odb
	$(call run_openroad,flow/route.tcl,grt)

$(FLOW)/route.odb: export ROUTE_STEPS = detail
$(FLOW)/route.odb: $(FLOW)/grt.hash | $(FLOW)/grt.odb
	$(call run_openroad,flow/route.tcl,route)
	$(call timing,route,$(FLOW)/route)

# antennas, then repair on the routed database
$(FLOW)/antenna.hash: $(FLOW)/grt.hash FORCE
	$(call stamp,$< flow/antenna.tcl)

$(FLOW)/antenna.odb: $(FLOW)/antenna.hash | $(FLOW)/route.odb
	$(call run_openroad,flow/antenna.tcl,antenna)

$(FLOW)/eco.hash: $(FLOW)/antenna.hash FORCE
	$(call stamp,$< flow/eco.tcl flow/extract.tcl)

$(FLOW)/eco.odb: $(FLOW)/eco.hash | $(FLOW)/antenna.odb
	$(call run_openroad,flow/eco.tcl,eco)

# fill, final database, DEF and GDS
$(FLOW)/final.hash: $(FLOW)/eco.hash FORCE
	$(call stamp,$< flow/finish.tcl flow/extract.tcl)

$(FLOW)/final.odb: $(FLOW)/final.hash | $(FLOW)/eco.odb
	$(call run_openroad,flow/finish.tcl,final)
	for corner in ss:max ff:min; do \
	    EXTRACT_ODB=$@ EXTRACT_RULES=$${corner#*:} EXTRACT_SPEF=$(FLOW)/final_$${corner%:*}.spef \
	        $(OPENROAD) flow/extract.tcl > $(LOGS)/extract_$${corner%:*}.log 2>&1 || { tail -20 $(LOGS)/extract_$${corner%:*}.log; exit 1; }; \
	done
	$(call timing,final,$(FLOW)/final)

STREAM_LEFS := $(KIT)/sky130hd/lef/sky130_fd_sc_hd.tlef $(KIT)/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
               $(KIT)/sram/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
STREAM_GDS := $(KIT)/sky130hd/gds/sky130_fd_sc_hd.gds $(KIT)/sram/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds

$(FLOW)/final.gds: $(FLOW)/final.odb flow/stream.py
	klayout -zz -rd tech=$(KIT)/sky130hd/sky130hd.lyt -rd def_file=$(FLOW)/final.def \
	    -rd lef_paths="$(STREAM_LEFS)" -rd gds_files="$(STREAM_GDS)" -rd top=vtu -rd out=$@ \
	    -r flow/stream.py > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }
	@tail -3 $(LOGS)/gds.log

# hand-off views: a session for each corner's timing model and SPEF, one for
# each mode's constraints, and the netlist and abstract last
build/views/vtu.lef: $(FLOW)/final.gds flow/views.tcl flow/corners.tcl $(SDC) $(PIN_ORDERS) flow/kit_view.tcl
	rm -rf build/views
	mkdir -p build/views $(LOGS)
	cp $(FLOW)/final.gds build/views/vtu.gds
	cp $(PIN_ORDERS) flow/kit_view.tcl build/views/
	for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
	    VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl > $(LOGS)/views_$$corner.log 2>&1 \
	        || { tail -20 $(LOGS)/views_$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
	    VIEW_MODE=$$mode $(OPENROAD) flow/views.tcl > $(LOGS)/views_$$mode.log 2>&1 \
	        || { tail -20 $(LOGS)/views_$$mode.log; exit 1; }; \
	done
	$(call run_openroad,flow/views.tcl,views)

# checks
PLACED ?= $(FLOW)/repair.odb

CLOCK_ODB ?= $(FLOW)/final.odb

check-clock:
	CLOCK_ODB=$(CLOCK_ODB) $(OPENROAD) scripts/clock_report.tcl 2>&1 | grep -v "ORD-2011\|STA-1140" | tee $(LOGS)/check_clock.log

# The clock report must fail on a macro clock pin that is clocked late.
check-clock-case:
	CASE_INPUT=$(CLOCK_ODB) CASE_OUTPUT=$(FLOW)/clock_late_sink.odb $(OPENROAD) tests/cases/clock_late_sink.tcl > $(LOGS)/clock_case.log 2>&1
	if CLOCK_ODB=$(FLOW)/clock_late_sink.odb $(OPENROAD) scripts/clock_report.tcl > $(LOGS)/clock_case_report.log 2>&1; then \
	    echo "clock report passed a late macro clock pin"; exit 1; fi
	grep "FAIL" $(LOGS)/clock_case_report.log

# The clock report must fail on an extraction whose trunk does not join its
# driver to its loads.
check-clock-split-case:
	python3 tests/cases/clock_split_trunk.py $(FLOW)/final_ss.spef $(FLOW)/clock_split_trunk.spef
	if CLOCK_ODB=$(FLOW)/final.odb CLOCK_SPEF=$(FLOW)/clock_split_trunk.spef $(OPENROAD) scripts/clock_report.tcl > $(LOGS)/clock_split_case.log 2>&1; then \
	    echo "clock report passed a trunk without resistors"; exit 1; fi
	grep "FAIL .* extracted without joining" $(LOGS)/clock_split_case.log

# The floorplan check must fail on a die off the frozen outline.
check-floorplan-case:
	CASE_INPUT=$(FLOW)/floorplan.odb CASE_OUTPUT=$(FLOW)/floorplan_wide_die.odb $(OPENROAD) tests/cases/floorplan_wide_die.tcl > $(LOGS)/floorplan_case.log 2>&1
	if FLOORPLAN_ODB=$(FLOW)/floorplan_wide_die.odb PLACED_ODB=$(PLACED) $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/floorplan_case_report.log 2>&1; then \
	    echo "floorplan check passed a die off the frozen outline"; exit 1; fi
	grep "FAIL" $(LOGS)/floorplan_case_report.log

check-kit:
	tclsh scripts/check_kit_view.tcl $(KIT) $(FLOW)/synth/vtu.v $(PLACED)

FLOORPLAN_LOG ?= $(LOGS)/check_floorplan.log

check-floorplan:
	@mkdir -p $(dir $(FLOORPLAN_LOG))
	PLACED_ODB=$(PLACED) $(OPENROAD) scripts/check_floorplan.tcl > $(FLOORPLAN_LOG) 2>&1 \
	    || { grep -v ORD-2011 $(FLOORPLAN_LOG) | tail -20; exit 1; }
	@grep -v ORD-2011 $(FLOORPLAN_LOG) | grep -v "^OpenROAD\|^Features\|^This program\|^Components"

# The run through global placement stops on an unconstrained endpoint, a name
# in the constraints that matches nothing, an illegal macro or a floating
# supply pin.
flow-check: gpl
	$(MAKE) --no-print-directory check-floorplan check-floorplan-case check-kit PLACED=$(FLOW)/gpl.odb

clean-flow:
	rm -rf $(FLOW)/orfs $(FLOW)/synth $(FLOW)/*.odb $(FLOW)/*.hash $(FLOW)/*.rpt $(FLOW)/*.png $(LOGS)

# landing checks, as CI runs them
ci:
	scripts/ci.sh

bench:
	signoff run signoff/vtu.toml --only lock,design,bench,coverage,mutants --out build/signoff-bench

xcheck:
	scripts/x_check.sh

hazard:
	scripts/hazard_check.sh

# Every check of the hazard bench must fail on the wrong expectation or bad
# input that its line of the case file passes to the bench.
hazard-case:
	mkdir -p build/hazard
	line=0; \
	while read -r name arguments; do \
	    line=$$((line + 1)); \
	    log=build/hazard/case_$$line.log; \
	    if scripts/hazard_check.sh $$arguments +wrong=$$name > $$log 2>&1; then \
	        echo "hazard bench passed a wrong expectation of $$name ($$arguments)"; exit 1; fi; \
	    grep -m1 "^MISS $$name " $$log; \
	done < tests/cases/hazard_wrong_expectations

# the hazard bench and the four-state check on the patched copy, the hazard
# bench as eco/bench.patch leaves it
hazard-eco: eco-rtl
	DESIGN=eco/design.json BENCH_DIR=$(ECO)/tb OUT=build/hazard_eco scripts/hazard_check.sh

xcheck-eco: eco-rtl
	DESIGN=eco/design.json OUT=build/xcheck_eco scripts/x_check.sh

# the wrong expectations of hazard-case, on the patched copy and bench
hazard-eco-case: eco-rtl
	mkdir -p build/hazard_eco/case
	line=0; \
	while read -r name arguments; do \
	    line=$$((line + 1)); \
	    log=build/hazard_eco/case/case_$$line.log; \
	    if DESIGN=eco/design.json BENCH_DIR=$(ECO)/tb OUT=build/hazard_eco/case/run_$$line \
	        scripts/hazard_check.sh $$arguments +wrong=$$name > $$log 2>&1; then \
	        echo "hazard bench passed a wrong expectation of $$name ($$arguments) on the patched copy"; exit 1; fi; \
	    grep -m1 "^MISS $$name " $$log; \
	done < tests/cases/hazard_wrong_expectations

# Reset race: each reset brought to each group of flops at its own instant.
# The patched copy must pass, and the released rtl/ must show a request
# applied with other data or to another address.
reset-race: eco-rtl
	DESIGN=eco/design.json OUT=build/reset_race/eco scripts/reset_race.sh

reset-race-released:
	mkdir -p build/reset_race
	if OUT=build/reset_race/released scripts/reset_race.sh > build/reset_race/released.log 2>&1; then \
	    echo "released RTL passed the reset-race bench"; exit 1; fi
	grep -h "^MISS \(whole\|others\|answer\) " build/reset_race/released/run_*.log | head -6 | grep "^MISS"

# The write-after-read case must fail on the patched copy once the ring
# node's core_run is taken out of crossing_run again.
NO_ECHO := build/reset_race/no_echo

reset-race-echo-case: eco-rtl
	rm -rf $(NO_ECHO)
	mkdir -p $(NO_ECHO)
	cp -r $(ECO)/rtl $(NO_ECHO)/rtl
	sed -i 's/^\( *assign crossing_run = core_run_sync\[1\] & ring_run_sync\[1\]\) & node_run_sync\[1\];/\1;/' $(NO_ECHO)/rtl/vtu_config.sv
	grep -q "assign crossing_run = core_run_sync\[1\] & ring_run_sync\[1\];" $(NO_ECHO)/rtl/vtu_config.sv
	sed 's#$(ECO)/rtl/#$(NO_ECHO)/rtl/#' eco/design.json > $(NO_ECHO)/design.json
	if DESIGN=$(NO_ECHO)/design.json OUT=$(NO_ECHO)/run scripts/reset_race.sh +reset=core +case=write_after_read +access=table_read \
	    > $(NO_ECHO)/run.log 2>&1; then \
	    echo "write-after-read case passed without the core_run echo"; exit 1; fi
	grep -m1 "^MISS posted " $(NO_ECHO)/run.log
	grep "^check \|^RACE CASE" $(NO_ECHO)/run/run_0.log

# The answer-sender case must fail on the patched copy once the answer toggle
# is taken straight from the answer state, without its flop.
NO_SENDER := build/reset_race/no_sender

reset-race-sender-case: eco-rtl
	rm -rf $(NO_SENDER)
	mkdir -p $(NO_SENDER)
	cp -r $(ECO)/rtl $(NO_SENDER)/rtl
	sed -i '/^ *answer_toggle <= answer_state;$$/d' $(NO_SENDER)/rtl/vtu_config.sv
	sed -i 's/^endmodule$$/  assign answer_toggle = answer_state;\n\nendmodule/' $(NO_SENDER)/rtl/vtu_config.sv
	! grep -q "answer_toggle <=" $(NO_SENDER)/rtl/vtu_config.sv
	grep -q "^  assign answer_toggle = answer_state;$$" $(NO_SENDER)/rtl/vtu_config.sv
	sed 's#$(ECO)/rtl/#$(NO_SENDER)/rtl/#' eco/design.json > $(NO_SENDER)/design.json
	if DESIGN=$(NO_SENDER)/design.json OUT=$(NO_SENDER)/run scripts/reset_race.sh +reset=core +case=answer_sender +access=read \
	    > $(NO_SENDER)/run.log 2>&1; then \
	    echo "answer-sender case passed without the answer toggle's flop"; exit 1; fi
	grep -m1 "^MISS sender_answer " $(NO_SENDER)/run.log
	grep "^check \|^core reset, answer_sender\|^RACE CASE" $(NO_SENDER)/run/run_0.log

# Every check of the reset-race bench must fail on the wrong expectation that
# its line of the case file passes to the bench.
reset-race-case: eco-rtl
	mkdir -p build/reset_race/case
	line=0; \
	while read -r name arguments; do \
	    line=$$((line + 1)); \
	    log=build/reset_race/case/case_$$line.log; \
	    if DESIGN=eco/design.json OUT=build/reset_race/case/run_$$line scripts/reset_race.sh $$arguments +wrong=$$name > $$log 2>&1; then \
	        echo "reset-race bench passed a wrong expectation of $$name ($$arguments)"; exit 1; fi; \
	    grep -m1 "^MISS $$name " $$log; \
	done < tests/cases/reset_race_wrong_expectations

# Write burst: back-to-back XAT write frames with ring_clk a little fast
# against clk. The patched copy must post every accepted write, and the
# released rtl/ must lose some.
write-burst: eco-rtl
	DESIGN=eco/design.json OUT=build/write_burst/eco scripts/write_burst.sh

write-burst-released:
	mkdir -p build/write_burst
	if OUT=build/write_burst/released scripts/write_burst.sh > build/write_burst/released.log 2>&1; then \
	    echo "released RTL passed the write-burst bench"; exit 1; fi
	grep "^MISS \(write_count\|readback\) " build/write_burst/released.log | head -6 | grep "^MISS"

# Every check of the write-burst bench must fail on the wrong expectation that
# its line of the case file passes to the bench.
write-burst-case: eco-rtl
	mkdir -p build/write_burst/case
	line=0; \
	while read -r name arguments; do \
	    line=$$((line + 1)); \
	    log=build/write_burst/case/case_$$line.log; \
	    if DESIGN=eco/design.json OUT=build/write_burst/case/run_$$line scripts/write_burst.sh $$arguments +wrong=$$name > $$log 2>&1; then \
	        echo "write-burst bench passed a wrong expectation of $$name ($$arguments)"; exit 1; fi; \
	    grep -m1 "^MISS $$name " $$log; \
	done < tests/cases/write_burst_wrong_expectations

# The scan-shift check must fail on the ECO database with release 1.0's chain
# list, which lacks the flops that the ECO adds.
eco-scan-case:
	if SCAN_DB=$(ECO_FLOW)/final.odb SCAN_CHAINS=$(FLOW)/scan_chains.txt SCAN_OUT=build/eco/scan_case \
	    scripts/scan_shift.sh > build/eco/scan_case.log 2>&1; then \
	    echo "scan-shift check passed the ECO database with release 1.0's chain list"; exit 1; fi
	grep "^not in the chain list\|^SCAN SHIFT" build/eco/scan_case.log

# Release 1.1: the patched copies of the RTL and of the bench, from the
# released rtl/ and tb/ and the patches in eco/; rtl/ and tb/ stay as released
ECO := build/eco
ECO_PATCHES := eco/ring_reset.patch eco/write_crossing.patch
ECO_SDC := constraints/vtu_ring_eco_func.sdc constraints/vtu_ring_eco_shift.sdc
ECO_BENCH_PATCHES := eco/bench.patch
RTL_ALL := $(wildcard rtl/*.sv)
TB_ALL := $(wildcard tb/*.sv)

$(ECO)/rtl/patched: $(RTL_ALL) $(ECO_PATCHES)
	rm -rf $(ECO)/rtl
	mkdir -p $(ECO)
	cp -r rtl $(ECO)/rtl
	for p in $(ECO_PATCHES); do patch -d $(ECO) -p0 --quiet --no-backup-if-mismatch < $$p; done
	touch $@

$(ECO)/tb/patched: $(TB_ALL) $(ECO_BENCH_PATCHES)
	rm -rf $(ECO)/tb
	mkdir -p $(ECO)
	cp -r tb $(ECO)/tb
	for p in $(ECO_BENCH_PATCHES); do patch -d $(ECO) -p0 --quiet --no-backup-if-mismatch < $$p; done
	touch $@

eco-rtl: $(ECO)/rtl/patched $(ECO)/tb/patched

eco-tb: $(ECO)/tb/patched

# the patched copy is synthesised with the released settings, for the
# equivalence check of the ECO database
ECO_FLOW := $(ECO)/flow
ECO_LOGS := $(ECO_FLOW)/logs
ECO_ROOT := $(ECO)/root
ECO_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
ORFS_ECO = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
           VTU_RTL_FILES="$(abspath $(ECO_RTL_FILES))" WORK_HOME=$(CURDIR)/$(ECO_FLOW)/orfs NUM_CORES=8

$(ECO_FLOW)/synth.hash: $(FLOW)/kit.hash $(ECO)/rtl/patched FORCE
	$(call stamp,$(FLOW)/kit.hash flow/config.mk $(ECO_RTL_FILES))

$(ECO_FLOW)/synth/vtu.v: $(ECO_FLOW)/synth.hash | $(KIT)/kit.done
	@mkdir -p $(ECO_LOGS) $(dir $@)
	$(ORFS_ECO) clean_synth > /dev/null
	$(ORFS_ECO) synth > $(ECO_LOGS)/synth.log 2>&1 || { tail -30 $(ECO_LOGS)/synth.log; exit 1; }
	cp $(ECO_FLOW)/orfs/results/sky130hd/vtu/base/1_2_yosys.v $@
	cp $(ECO_FLOW)/orfs/reports/sky130hd/vtu/base/synth_stat.txt $(ECO_FLOW)/synth_stat.txt

# ECO stage on the released final database, which it only reads
$(ECO_FLOW)/eco.hash: $(FLOW)/final.hash FORCE
	$(call stamp,$< $(ECO_PATCHES) $(ECO_SDC) flow/ring_eco.tcl flow/ring_eco_neighbours.py flow/ring_eco_route.tcl flow/routing.tcl flow/corners.tcl flow/common.tcl)

$(ECO_FLOW)/eco.odb: $(ECO_FLOW)/eco.hash | $(FLOW)/final.odb
	@mkdir -p $(ECO_LOGS)
	$(OPENROAD) flow/ring_eco.tcl > $(ECO_LOGS)/ring_eco.log 2>&1 || { grep -v ORD-2011 $(ECO_LOGS)/ring_eco.log | tail -20; exit 1; }
	grep "^eco:" $(ECO_LOGS)/ring_eco.log
	openroad -python -exit -no_init -no_splash flow/ring_eco_neighbours.py $(ECO_FLOW)/eco_placed.odb $(ECO_FLOW)/eco_added.txt $(ECO_FLOW)/eco_neighbours.txt \
	    > $(ECO_LOGS)/ring_eco_neighbours.log 2>&1 || { tail -20 $(ECO_LOGS)/ring_eco_neighbours.log; exit 1; }
	grep "^neighbours:" $(ECO_LOGS)/ring_eco_neighbours.log
	$(OPENROAD) flow/ring_eco_route.tcl > $(ECO_LOGS)/ring_eco_route.log 2>&1 || { grep -v ORD-2011 $(ECO_LOGS)/ring_eco_route.log | tail -20; exit 1; }
	grep "^eco route:\|^route:" $(ECO_LOGS)/ring_eco_route.log

# The released finish and view scripts name build/flow and build/views, so
# they run from a folder whose build/ points at the ECO's outputs.
$(ECO_ROOT)/build/flow:
	mkdir -p $(ECO_ROOT)/build $(ECO)/views
	for name in flow constraints floorplan; do ln -sfn $(CURDIR)/$$name $(ECO_ROOT)/$$name; done
	ln -sfn $(CURDIR)/$(ECO_FLOW) $(ECO_ROOT)/build/flow
	ln -sfn $(CURDIR)/$(KIT) $(ECO_ROOT)/build/kit
	ln -sfn $(CURDIR)/$(ECO)/views $(ECO_ROOT)/build/views

$(ECO_FLOW)/final.odb: $(ECO_FLOW)/eco.odb | $(ECO_ROOT)/build/flow
	cd $(ECO_ROOT) && $(OPENROAD) flow/finish.tcl > $(CURDIR)/$(ECO_LOGS)/final.log 2>&1 || { tail -20 $(CURDIR)/$(ECO_LOGS)/final.log; exit 1; }
	for corner in ss:max ff:min; do \
	    EXTRACT_ODB=$@ EXTRACT_RULES=$${corner#*:} EXTRACT_SPEF=$(ECO_FLOW)/final_$${corner%:*}.spef \
	        $(OPENROAD) flow/extract.tcl > $(ECO_LOGS)/extract_$${corner%:*}.log 2>&1 || { tail -20 $(ECO_LOGS)/extract_$${corner%:*}.log; exit 1; }; \
	done
	for mode in func shift; do \
	    CONSTRAINTS=vtu_ring_eco TIMING_ODB=$@ TIMING_SPEF=$(ECO_FLOW)/final TIMING_MODE=$$mode TIMING_REPORT=$(ECO_FLOW)/final_$$mode.rpt \
	        $(OPENROAD) flow/timing.tcl > $(ECO_LOGS)/final_$$mode.log 2>&1 || { tail -20 $(ECO_LOGS)/final_$$mode.log; exit 1; }; \
	    head -5 $(ECO_FLOW)/final_$$mode.rpt; \
	done

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.odb flow/stream.py
	klayout -zz -rd tech=$(KIT)/sky130hd/sky130hd.lyt -rd def_file=$(ECO_FLOW)/final.def \
	    -rd lef_paths="$(STREAM_LEFS)" -rd gds_files="$(STREAM_GDS)" -rd top=vtu -rd out=$@ \
	    -r flow/stream.py > $(ECO_LOGS)/gds.log 2>&1 || { tail -20 $(ECO_LOGS)/gds.log; exit 1; }
	@tail -3 $(ECO_LOGS)/gds.log

$(ECO)/views/vtu.lef: $(ECO_FLOW)/final.gds flow/views.tcl flow/corners.tcl $(SDC) $(ECO_SDC) $(PIN_ORDERS) flow/kit_view.tcl | $(ECO_ROOT)/build/flow
	rm -rf $(ECO)/views/*
	cp $(ECO_FLOW)/final.gds $(ECO)/views/vtu.gds
	cp $(PIN_ORDERS) flow/kit_view.tcl $(ECO)/views/
	cd $(ECO_ROOT) && for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
	    CONSTRAINTS=vtu_ring_eco VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl > $(CURDIR)/$(ECO_LOGS)/views_$$corner.log 2>&1 \
	        || { tail -20 $(CURDIR)/$(ECO_LOGS)/views_$$corner.log; exit 1; }; \
	done
	cd $(ECO_ROOT) && for mode in func shift; do \
	    CONSTRAINTS=vtu_ring_eco VIEW_MODE=$$mode $(OPENROAD) flow/views.tcl > $(CURDIR)/$(ECO_LOGS)/views_$$mode.log 2>&1 \
	        || { tail -20 $(CURDIR)/$(ECO_LOGS)/views_$$mode.log; exit 1; }; \
	done
	cd $(ECO_ROOT) && $(OPENROAD) flow/views.tcl > $(CURDIR)/$(ECO_LOGS)/views.log 2>&1 || { tail -20 $(CURDIR)/$(ECO_LOGS)/views.log; exit 1; }

eco-synth: $(ECO_FLOW)/synth/vtu.v
eco-stage: $(ECO_FLOW)/eco.odb
eco-final: $(ECO_FLOW)/final.odb
eco-gds: $(ECO_FLOW)/final.gds
eco-views: $(ECO)/views/vtu.lef

# the whole sign-off: flow to GDS, views, the signoff command and own checks
.PHONY: signoff
signoff:
	scripts/signoff.sh
