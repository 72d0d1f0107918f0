TOP ?= bicm
DESIGN_JSON ?= design.json
BUILD_DIR ?= build/$(TOP)
THREADS ?= 8

FLOW_DIR := $(CURDIR)/flow
SCRIPTS_DIR := $(CURDIR)/scripts
REPORTS_DIR := $(BUILD_DIR)/reports
LOGS_DIR := $(BUILD_DIR)/logs

# KIT
SC_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
TECH_LEF := $(SC_DIR)/techlef/sky130_fd_sc_hd__nom.tlef
SC_LEF := $(SC_DIR)/lef/sky130_fd_sc_hd.lef
SRAM_LEF := $(SRAM_DIR)/lef/$(SRAM).lef
SLOW_LIB := $(SC_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB := $(SC_DIR)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
TYPICAL_LIB := $(SC_DIR)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
SRAM_LIB := $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib
SRAM_LIB_RUN := $(BUILD_DIR)/views/$(SRAM)_TT_1p8V_25C.lib

# SYNTHESIS SETTINGS
RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
DONT_USE_CELLS := sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* \
  sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf*
ABC_DELAY_PS := 12152
ABC_DRIVER := sky130_fd_sc_hd__buf_2
ABC_LOAD_FF := 5
CLOCK_GATES := 0
CLOCK_GATE_MIN_FLOPS := 8
SYNTH_SETTINGS = $(TOP) $(DONT_USE_CELLS) $(ABC_DELAY_PS) $(ABC_DRIVER) $(ABC_LOAD_FF) $(CLOCK_GATES) \
  $(CLOCK_GATE_MIN_FLOPS) $(SLOW_LIB) $(SRAM_LIB)

SDC_FUNC := $(FLOW_DIR)/bicm_func.sdc
SDC_SHIFT := $(FLOW_DIR)/bicm_shift.sdc

export TOP BUILD_DIR THREADS FLOW_DIR SCRIPTS_DIR REPORTS_DIR TECH_LEF SC_LEF SRAM_LEF SLOW_LIB FAST_LIB \
  SRAM_LIB SRAM_LIB_RUN DONT_USE_CELLS ABC_DELAY_PS ABC_DRIVER ABC_LOAD_FF CLOCK_GATES \
  CLOCK_GATE_MIN_FLOPS SDC_FUNC SDC_SHIFT

# CONTENT STAMPS
# A stage reruns when the sha1 of its inputs and settings changes, not when a date does.
# The stamp is rewritten only on a change, so its date moves only then.
# The new stamp has a name of its own, since make signoff's branches can stamp one stage at
# the same time.
define stamp
@mkdir -p $(@D)
@new=$@.new.$$$$; { sha1sum $(1); echo '$(2)'; } | sha1sum > $$new; \
if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(notdir $@): inputs changed"; fi
endef

# Runs a tool with its log, elapsed time and peak memory.
define run
@mkdir -p $(LOGS_DIR) $(REPORTS_DIR)
@echo "$(1): $(LOGS_DIR)/$(1).log"
@/usr/bin/time -f '$(1): %e s elapsed, %M kB peak' -o $(LOGS_DIR)/$(1).time $(2) > $(LOGS_DIR)/$(1).log 2>&1 \
  || { tail -30 $(LOGS_DIR)/$(1).log; exit 1; }
@cat $(LOGS_DIR)/$(1).time
endef

OPENROAD := openroad -no_init -no_splash -exit

COMMON_TCL := $(FLOW_DIR)/common.tcl $(FLOW_DIR)/config.tcl

.PHONY: all synth floorplan place report ci-flow check-floorplan clean-flow FORCE
FORCE:

all: report

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
place: $(BUILD_DIR)/place.odb
report: $(REPORTS_DIR)/report.stamp

# VIEWS
# Run-time copy of the SRAM Liberty that holds every input pin to 0.75 ns, in place of
# the 0.04 ns limit on address and mask pins, which no cell meets, and of the SDC's 1.5 ns,
# since the view's tables end at 0.04 ns.
$(SRAM_LIB_RUN): $(SRAM_LIB)
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' -e '/direction *: *input *;/a\        max_transition : 0.75 ;' $< > $@

# Run-time copy of the cell LEF in which an antenna cell's pin has no gate area. The kit's
# diode_2 lists ANTENNAGATEAREA 0.4347 on its DIODE pin, but its layout has no poly, only
# 0.4347 um2 of diffusion. check_antennas and repair_antennas add a listed gate area to the
# net's gates, so with the kit's view each diode would also lower every ratio on its net.
# In the copy a diode counts as diffusion only, as on the GDS. The recipe fails unless it
# removes exactly one line from each antenna cell.
SC_LEF_RUN := $(BUILD_DIR)/views/sky130_fd_sc_hd.lef
export SC_LEF_RUN
$(SC_LEF_RUN): $(SC_LEF)
	@mkdir -p $(@D)
	awk '/^MACRO /{cell = 0} /CLASS CORE ANTENNACELL/{cell = 1; cells++} \
	  cell && /ANTENNAGATEAREA/ {removed++; next} {print} \
	  END {if (cells < 1 || removed != cells) {print "cell LEF copy: " cells+0 " antenna cells, " removed+0 " gate areas removed" > "/dev/stderr"; exit 1}}' \
	  $< > $@.tmp && mv $@.tmp $@

# SYNTHESIS
$(BUILD_DIR)/synth.sha1: FORCE
	$(call stamp,$(DESIGN_JSON) $(RTL_FILES) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/synth_stat.py,$(SYNTH_SETTINGS))

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.sha1
	$(call run,synth,env RTL_FILES="$(RTL_FILES)" yosys -c $(FLOW_DIR)/synth.tcl)
	python3 $(FLOW_DIR)/synth_stat.py $(TOP) $(BUILD_DIR)/synth_stat.json $(BUILD_DIR)/synth_flat.json \
	  > $(BUILD_DIR)/synth_stat.txt
	@cat $(BUILD_DIR)/synth_stat.txt

# FLOORPLAN
$(BUILD_DIR)/floorplan.sha1: $(BUILD_DIR)/synth.v $(SRAM_LIB_RUN) $(SC_LEF_RUN) FORCE
	$(call stamp,$(BUILD_DIR)/synth.v $(SRAM_LIB_RUN) $(SC_LEF_RUN) $(COMMON_TCL) $(FLOW_DIR)/floorplan.tcl \
	  $(FLOW_DIR)/pins.tcl $(FLOW_DIR)/pdn.tcl,$(THREADS) $(TECH_LEF) $(SRAM_LEF))

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.sha1
	$(call run,floorplan,$(OPENROAD) $(FLOW_DIR)/floorplan.tcl)

# PLACEMENT
$(BUILD_DIR)/place.sha1: $(BUILD_DIR)/floorplan.odb FORCE
	$(call stamp,$(BUILD_DIR)/floorplan.odb $(COMMON_TCL) $(FLOW_DIR)/place.tcl $(FLOW_DIR)/pins.tcl $(FLOW_DIR)/fanout.tcl \
	  $(SDC_FUNC),$(THREADS))

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/place.sha1
	$(call run,place,$(OPENROAD) $(FLOW_DIR)/place.tcl)

# REPORTS
$(REPORTS_DIR)/report.sha1: $(BUILD_DIR)/place.odb FORCE
	$(call stamp,$(BUILD_DIR)/place.odb $(COMMON_TCL) $(FLOW_DIR)/report.tcl $(FLOW_DIR)/image.tcl \
	  $(SDC_FUNC) $(SDC_SHIFT),$(THREADS))

$(REPORTS_DIR)/report.stamp: $(REPORTS_DIR)/report.sha1
	$(call run,report_func,env MODE=func $(OPENROAD) $(FLOW_DIR)/report.tcl)
	$(call run,report_shift,env MODE=shift $(OPENROAD) $(FLOW_DIR)/report.tcl)
	$(call run,image,env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit $(FLOW_DIR)/image.tcl)
	@cat $(REPORTS_DIR)/summary_func.txt
	@touch $@

# CI
# Synthesis through placement, then a check session that fails on an unconstrained
# endpoint, an SDC name that matches nothing, a warning while reading the SDC, an illegal
# placement or macro, or a supply pin off the grid.
SDC_WARNINGS = awk '/^ci: reading constraints/ {on = 1; next} /^ci: constraints read/ {on = 0} \
  on && /WARNING|Warning|ERROR|Error/' $(LOGS_DIR)/$(1).log

ci-flow: $(BUILD_DIR)/place.odb
	$(call run,ci_func,env MODE=func $(OPENROAD) $(FLOW_DIR)/ci_check.tcl)
	@! $(call SDC_WARNINGS,ci_func) | grep . || { echo "ci-flow: warnings while reading the func SDC"; exit 1; }
	$(call run,ci_shift,env MODE=shift $(OPENROAD) $(FLOW_DIR)/ci_check.tcl)
	@! $(call SDC_WARNINGS,ci_shift) | grep . || { echo "ci-flow: warnings while reading the shift SDC"; exit 1; }
	$(call run,check_floorplan,env CHECK_ODB=$(BUILD_DIR)/place.odb $(OPENROAD) $(SCRIPTS_DIR)/check_floorplan.tcl)
	@grep -E '^(FAIL|check_floorplan)' $(LOGS_DIR)/check_floorplan.log

# Holds a database, by default the placed one, to the floorplan and scan targets.
CHECK_ODB ?= $(BUILD_DIR)/place.odb
check-floorplan: $(CHECK_ODB)
	env CHECK_ODB=$(CHECK_ODB) $(OPENROAD) $(SCRIPTS_DIR)/check_floorplan.tcl

clean-flow:
	rm -rf $(BUILD_DIR)/*.odb $(BUILD_DIR)/*.sha1 $(BUILD_DIR)/synth* $(REPORTS_DIR) $(LOGS_DIR)

# ---------------------------------------------------------------------------------------
# TEST, MODEL AND SIGN-OFF TARGETS
# Reserved for the testbench, reference model and sign-off targets, which are kept below.
# ---------------------------------------------------------------------------------------

# MODEL AND VECTORS
.PHONY: test test-model test-bench vectors ci signoff-early
test-model:
	python3 -m pytest -q model

vectors:
	python3 model/gen_vectors.py

# BENCH
# Lock, design and the bench's twelve runs on the RTL, each in its own output folder.
test-bench:
	signoff run signoff/bicm.toml --only lock,design,bench -j $(THREADS) --out build/signoff-bench

test: test-model test-bench test-units test-bank-rate test-reset-cut

# CI
# The README's test command: model tests, the bench with coverage and mutants, the flow
# through global placement with its checks, and the early sign-off on the placed database.
signoff-early: $(BUILD_DIR)/place.odb
	signoff run signoff/bicm.toml --early $(BUILD_DIR)/place.odb -j $(THREADS) --out build/signoff-early

ci: test-model test-units test-bank-rate test-reset-cut
	signoff run signoff/bicm.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff-ci
	$(MAKE) ci-flow
	$(MAKE) own-checks
	$(MAKE) signoff-early

# UNIT BENCHES
# Hold tests of cell_advance and entry_advance. Each bench runs without holds, with random holds and with
# a fixed hold pattern, against dumps of the reference model. The LDPC bench uses the kit's SRAM model with
# VERBOSE cleared in a run-time copy, because Verilator takes no defparam below the first level. The
# cell-interleaver bench has its own cycle model of the macro.
UNITS_DIR ?= build/units
UNITS_RTL ?= rtl
UNITS_CIL_SRAM ?= tests/unit/cil_sram_model.sv
UNITS_THREADS ?= 4
UNITS_VERILATOR := verilator --binary --timing -j $(UNITS_THREADS) --timescale 1ns/1ps
UNITS_CIL_FILES = $(addprefix $(UNITS_RTL)/,bicm_pkg.sv bicm_cil_permutation.sv bicm_cil_shift.sv \
  bicm_cil_writer.sv bicm_cil_drain.sv bicm_cil.sv bicm_sram.sv) $(UNITS_CIL_SRAM) tests/unit/cil_hold_tb.sv
UNITS_LDPC_FILES = $(addprefix $(UNITS_RTL)/,bicm_pkg.sv bicm_ldpc_rom.sv bicm_ldpc.sv bicm_sram.sv) \
  $(UNITS_DIR)/$(SRAM).v tests/unit/ldpc_hold_tb.sv
UNITS_KIT_NOISE := WARNING: Writing and reading

# Builds one bench from its file list.
define unit_build
@mkdir -p $(@D)
@echo "$(notdir $@): $(@D)/build.log"
@$(UNITS_VERILATOR) --top-module $(notdir $@) -Mdir $(@D) -o $(notdir $@) $(1) > $(@D)/build.log 2>&1 \
  || { grep -v '^ ' $(@D)/build.log | tail -30; exit 1; }
endef

# Runs one bench with its plusargs and prints its summary and pass lines.
define unit_run
@$(UNITS_DIR)/$(1)/$(1)_hold_tb +plan=$(UNITS_DIR)/$(1)_plan.txt $(3) > $(UNITS_DIR)/$(1)/$(2).log 2>&1 \
  || { echo "$(1) $(2): FAIL, $(UNITS_DIR)/$(1)/$(2).log"; grep -v '$(UNITS_KIT_NOISE)' $(UNITS_DIR)/$(1)/$(2).log \
  | tail -30; exit 1; }
@grep -q '^PASS $(1)_hold_tb' $(UNITS_DIR)/$(1)/$(2).log || { echo "$(1) $(2): FAIL, no pass line"; exit 1; }
@grep -E '^($(1)_hold_tb:|FIGURE|PASS)' $(UNITS_DIR)/$(1)/$(2).log | sed 's/^/$(1) $(2): /'
endef

.PHONY: test-units
test-units: $(UNITS_DIR)/plans.stamp $(UNITS_DIR)/cil/cil_hold_tb $(UNITS_DIR)/ldpc/ldpc_hold_tb
	$(call unit_run,cil,none,+gap_percent=0 +expect_rate=1)
	$(call unit_run,cil,random,+hold_percent=10 +stall_percent=25 +seed=3 +expect_bypass=1)
	$(call unit_run,cil,heavy,+hold_percent=30 +gap_percent=0 +stall_percent=5 +seed=11 +expect_bypass=1)
	$(call unit_run,cil,pattern,+hold_period=7 +hold_length=3 +stall_percent=10)
	$(call unit_run,ldpc,none,)
	$(call unit_run,ldpc,random,+hold_percent=10 +seed=3 +expect_bypass=1)
	$(call unit_run,ldpc,heavy,+hold_percent=30 +gap_percent=0 +seed=11 +expect_bypass=1)
	$(call unit_run,ldpc,pattern,+hold_period=7 +hold_length=2)

$(UNITS_DIR)/plans.stamp: tests/unit/prepare_units.py model/bicm_model.py model/dvbt2_tables.py model/gen_vectors.py
	@mkdir -p $(@D)
	env PYTHONDONTWRITEBYTECODE=1 python3 tests/unit/prepare_units.py $(UNITS_DIR)
	@touch $@

$(UNITS_DIR)/$(SRAM).v: $(SRAM_DIR)/verilog/$(SRAM).v
	@mkdir -p $(@D)
	@sed 's/^\( *parameter VERBOSE *= *\)1 *;/\10 ;/' $< > $@.new
	@grep -q '^ *parameter VERBOSE = 0 ;' $@.new || { echo "$<: no VERBOSE parameter to clear"; exit 1; }
	@mv $@.new $@

$(UNITS_DIR)/cil.sha1: FORCE
	$(call stamp,$(UNITS_CIL_FILES),$(UNITS_VERILATOR))

$(UNITS_DIR)/ldpc.sha1: $(UNITS_DIR)/$(SRAM).v FORCE
	$(call stamp,$(UNITS_LDPC_FILES),$(UNITS_VERILATOR))

$(UNITS_DIR)/cil/cil_hold_tb: $(UNITS_DIR)/cil.sha1
	$(call unit_build,$(UNITS_CIL_FILES))

$(UNITS_DIR)/ldpc/ldpc_hold_tb: $(UNITS_DIR)/ldpc.sha1
	$(call unit_build,$(UNITS_LDPC_FILES))

# BLOCK BANK RATE
# The whole block at each constellation with one pipe, one strobe and a frame of seven blocks, every
# request answered in the cycle it rises, every frame sent without gaps and the east port always ready.
# A run fails when its cells per cycle, over the longest interval between last beats after the third
# block, fall below the figure that the documents state (BANK_RATE_QPSK and the three after it).
BANK_RATE_DIR ?= build/bank_rate
BANK_RATE_PIPES ?= 32
BANK_RATE_QPSK ?= 0.9991
BANK_RATE_16QAM ?= 0.9951
BANK_RATE_64QAM ?= 0.8818
BANK_RATE_256QAM ?= 0.9902
BANK_RATE_FLAGS = -GNUM_PIPES=$(BANK_RATE_PIPES) -Wno-LATCH
BANK_RATE_FILES = $(RTL_FILES) tests/lockstep/clock_gate.v $(UNITS_DIR)/$(SRAM).v tests/block/bank_rate_tb.sv
# Name, constellation code, rate code and stated figure of each run
BANK_RATE_RUNS = qpsk:0:4:$(BANK_RATE_QPSK) 16qam:1:0:$(BANK_RATE_16QAM) 64qam:2:2:$(BANK_RATE_64QAM) \
  256qam:3:2:$(BANK_RATE_256QAM)

.PHONY: test-bank-rate
test-bank-rate: $(BANK_RATE_DIR)/bank_rate_tb
	@status=0; for run in $(BANK_RATE_RUNS); do \
	  set -- $$(echo $$run | tr : ' '); log=$(BANK_RATE_DIR)/$$1.log; \
	  $(BANK_RATE_DIR)/bank_rate_tb +constellation=$$2 +rate=$$3 +stated=$$4 > $$log 2>&1 || status=1; \
	  grep -E '^(bank_rate_tb:|FIGURE|PASS|FAIL|ERROR)|%Fatal' $$log | sed "s/^/bank-rate $$1: /"; \
	  grep -q '^PASS bank_rate_tb' $$log || { echo "bank-rate $$1: FAIL, $$log"; status=1; }; \
	done; exit $$status

$(BANK_RATE_DIR)/bank_rate.sha1: $(UNITS_DIR)/$(SRAM).v FORCE
	$(call stamp,$(BANK_RATE_FILES),$(UNITS_VERILATOR) $(BANK_RATE_FLAGS))

$(BANK_RATE_DIR)/bank_rate_tb: $(BANK_RATE_DIR)/bank_rate.sha1
	$(call unit_build,$(BANK_RATE_FLAGS) $(BANK_RATE_FILES))

# BLOCK RESET CUT
# The whole block with one pipe, a reset falling inside the cycle of a would-be transfer: the counter
# clear cut by rst_cfg_n in its ready cycle, early and late in that cycle, and the last east beat of a
# block cut by rst_core_n. A run fails when the block acts on a transfer that its pins refused.
# The release runs raise a reset pin with transfers offered and one copy of the reset released one
# edge late (+late=async or sync, none for the reference): a run fails unless each held transfer
# goes through once and is answered once after it, and no handshake pin rises before both copies
# have left reset.
# RESET_CUT_RTL names another folder of the same RTL files, for example a copy of an earlier commit.
RESET_CUT_DIR ?= build/reset_cut
RESET_CUT_RTL ?= rtl
RESET_CUT_RUN_DIR = $(RESET_CUT_DIR)/sim_$(notdir $(RESET_CUT_RTL))
RESET_CUT_FLAGS = -Wno-LATCH
RESET_CUT_FILES = $(patsubst rtl/%,$(RESET_CUT_RTL)/%,$(RTL_FILES)) tests/lockstep/clock_gate.v $(UNITS_DIR)/$(SRAM).v \
  tests/block/reset_cut_tb.sv
# Name and plusargs of each run
RESET_CUT_RUNS = cfg_cut_first:+case=cfg_cut:+cut_phase=first cfg_cut_second:+case=cfg_cut:+cut_phase=second \
  core_cut:+case=core_cut \
  cfg_release_together:+case=cfg_release:+late=none cfg_release_async_late:+case=cfg_release:+late=async \
  cfg_release_sync_late:+case=cfg_release:+late=sync \
  core_release_together:+case=core_release:+late=none core_release_async_late:+case=core_release:+late=async \
  core_release_sync_late:+case=core_release:+late=sync

.PHONY: test-reset-cut
test-reset-cut: $(RESET_CUT_RUN_DIR)/reset_cut_tb
	@status=0; for run in $(RESET_CUT_RUNS); do \
	  set -- $$(echo $$run | tr : ' '); name=$$1; shift; log=$(RESET_CUT_RUN_DIR)/$$name.log; \
	  $(RESET_CUT_RUN_DIR)/reset_cut_tb "$$@" > $$log 2>&1 || status=1; \
	  grep -E '^(reset_cut_tb:|PASS|FAIL|ERROR)|%Fatal' $$log | sed "s/^/reset-cut $$name: /"; \
	  grep -q '^PASS reset_cut_tb' $$log || { echo "reset-cut $$name: FAIL, $$log"; status=1; }; \
	done; exit $$status

$(RESET_CUT_RUN_DIR)/reset_cut.sha1: $(UNITS_DIR)/$(SRAM).v FORCE
	$(call stamp,$(RESET_CUT_FILES),$(UNITS_VERILATOR) $(RESET_CUT_FLAGS))

$(RESET_CUT_RUN_DIR)/reset_cut_tb: $(RESET_CUT_RUN_DIR)/reset_cut.sha1
	$(call unit_build,$(RESET_CUT_FLAGS) $(RESET_CUT_FILES))

# OWN CHECKS
# Port structure and a four-state reset simulation, both on the synthesized netlist, and
# the touch-up's reader of slew reports on fixed reports.
# CHECK_NETLIST names another netlist, for example a scratch copy.
.PHONY: own-checks check-ports check-resets check-xsim check-slew-report
CHECK_NETLIST ?= $(BUILD_DIR)/synth.v
CHECKS_DIR ?= $(BUILD_DIR)/checks
# Outputs that are constant in the synthesized netlist: the scan outputs, which stay tied
# until the chains are stitched. The top pipe bit (32 pipes) and the low response bits
# (only OKAY and SLVERR are answered) never leave their reset value, but synthesis keeps
# their registers, so they come from flops like every other output.
CHECK_PORTS_TIED ?= scan_out[*]
CHECK_PORTS_LATCHES ?=
XSIM_DEFINES ?=
XSIM_TB := tests/xsim/reset_xsim_tb.sv
XSIM_MODELS := $(SC_DIR)/verilog/primitives.v $(SC_DIR)/verilog/sky130_fd_sc_hd.v
XSIM_SRAM := $(CHECKS_DIR)/$(SRAM)_xsim.v

own-checks: check-ports check-resets check-xsim check-slew-report check-gds-antenna-test

# Antenna ratios on the GDS, with the metal and gates inside the cells and SRAMs, which
# check_antennas reads only from the LEF views. Each metal's side area and each cut's area
# is judged against the technology LEF's limit, piece by piece as the layers are built.
PYTHON_EXE ?= /opt/eda/bin/python3
GDS_ANTENNA_GDS ?= $(BUILD_DIR)/final.gds
.PHONY: check-gds-antennas check-gds-antenna-test
check-gds-antennas: $(GDS_ANTENNA_GDS)
	@mkdir -p $(CHECKS_DIR)
	@echo "check-gds-antennas: $(CHECKS_DIR)/gds_antennas.txt"
	@$(PYTHON_EXE) scripts/check_gds_antennas.py --gds $(GDS_ANTENNA_GDS) --top $(TOP) --tech-lef $(TECH_LEF) \
	  --report $(CHECKS_DIR)/gds_antennas.txt > $(CHECKS_DIR)/gds_antennas.log 2>&1 \
	  || { tail -12 $(CHECKS_DIR)/gds_antennas.log; echo "check-gds-antennas: FAIL"; exit 1; }
	@tail -9 $(CHECKS_DIR)/gds_antennas.log

# The GDS antenna check on small layouts built from kit cells, good and bad.
check-gds-antenna-test:
	@mkdir -p $(CHECKS_DIR)
	@echo "check-gds-antenna-test: $(CHECKS_DIR)/gds_antenna_test.log"
	@env CHECKS_DIR=$(CHECKS_DIR) $(PYTHON_EXE) tests/flow/gds_antenna_test.py > $(CHECKS_DIR)/gds_antenna_test.log 2>&1 \
	  || { tail -30 $(CHECKS_DIR)/gds_antenna_test.log; echo "check-gds-antenna-test: FAIL"; exit 1; }
	@grep -q '^gds_antenna_test: PASS' $(CHECKS_DIR)/gds_antenna_test.log || { echo "check-gds-antenna-test: FAIL, no pass line"; exit 1; }

# The touch-up's reader of slew reports, on a good, a bad and an empty report.
check-slew-report:
	@mkdir -p $(CHECKS_DIR)
	@echo "check-slew-report: $(CHECKS_DIR)/slew_report_test.log"
	@env CHECKS_DIR=$(CHECKS_DIR) $(OPENROAD) tests/flow/slew_report_test.tcl > $(CHECKS_DIR)/slew_report_test.log 2>&1 \
	  || { cat $(CHECKS_DIR)/slew_report_test.log; echo "check-slew-report: FAIL"; exit 1; }
	@grep -q '^slew_report_test: PASS' $(CHECKS_DIR)/slew_report_test.log || { echo "check-slew-report: FAIL, no pass line"; exit 1; }

check-ports: $(CHECK_NETLIST)
	@mkdir -p $(CHECKS_DIR)
	@echo "check-ports: $(CHECKS_DIR)/check_ports.log"
	@env CHECK_NETLIST=$(CHECK_NETLIST) CHECK_PORTS_TIED='$(CHECK_PORTS_TIED)' CHECK_PORTS_LATCHES='$(CHECK_PORTS_LATCHES)' sta -no_splash -exit \
	  $(SCRIPTS_DIR)/check_ports.tcl > $(CHECKS_DIR)/check_ports.log 2>&1 \
	  || { grep -E '^(FAIL|Error|check_ports:)' $(CHECKS_DIR)/check_ports.log | head -40; \
	  echo "check-ports: FAIL"; exit 1; }
	@grep -q '^check_ports: PASS' $(CHECKS_DIR)/check_ports.log || { echo "check-ports: FAIL, no pass line"; exit 1; }
	@grep -E '^(feed-through|reset|check_ports:)' $(CHECKS_DIR)/check_ports.log

# Flops cleared by an asynchronously asserted reset, and what their outputs reach.
check-resets: $(CHECK_NETLIST)
	@mkdir -p $(CHECKS_DIR)
	@echo "check-resets: $(CHECKS_DIR)/check_resets.log"
	@env CHECK_NETLIST=$(CHECK_NETLIST) CHECK_PORTS_LATCHES='$(CHECK_PORTS_LATCHES)' sta -no_splash -exit $(SCRIPTS_DIR)/check_resets.tcl > $(CHECKS_DIR)/check_resets.log 2>&1 \
	  || { grep -E '^(FAIL|Error|check_resets:|  |\.\.\.)' $(CHECKS_DIR)/check_resets.log | head -60; \
	  echo "check-resets: FAIL"; exit 1; }
	@grep -q '^check_resets: PASS' $(CHECKS_DIR)/check_resets.log || { echo "check-resets: FAIL, no pass line"; exit 1; }
	@grep -E '^(check_resets:|  )' $(CHECKS_DIR)/check_resets.log

# Run-time copy of the kit's SRAM model for Icarus, which needs the memory declared before
# the blocks that print it. VERBOSE is cleared to keep every access out of the log.
$(XSIM_SRAM): $(SRAM_DIR)/verilog/$(SRAM).v
	@mkdir -p $(@D)
	@sed -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' -e 's/^\( *parameter VERBOSE *= *\)1 *;/\10 ;/' \
	  -e '/^ *parameter T_HOLD/a\  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' $< > $@.new
	@grep -q '^ *parameter VERBOSE = 0 ;' $@.new && [ "$$(grep -c 'mem \[0:RAM_DEPTH-1\];' $@.new)" = 1 ] \
	  || { echo "$<: the model no longer matches its edits"; exit 1; }
	@mv $@.new $@

check-xsim: $(CHECK_NETLIST) $(XSIM_SRAM)
	@mkdir -p $(CHECKS_DIR)
	@echo "check-xsim: $(CHECKS_DIR)/reset_xsim.log"
	@iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 $(XSIM_DEFINES) -s reset_xsim_tb -o $(CHECKS_DIR)/reset_xsim.vvp \
	  $(XSIM_TB) $(CHECK_NETLIST) $(XSIM_MODELS) $(XSIM_SRAM) > $(CHECKS_DIR)/reset_xsim_build.log 2>&1 \
	  || { tail -30 $(CHECKS_DIR)/reset_xsim_build.log; echo "check-xsim: FAIL, compile error"; exit 1; }
	@/usr/bin/time -f 'check-xsim: %e s elapsed, %M kB peak' -o $(CHECKS_DIR)/reset_xsim.time \
	  timeout 180 vvp -n $(CHECKS_DIR)/reset_xsim.vvp > $(CHECKS_DIR)/reset_xsim.log 2>&1 \
	  || { grep -E 'XSIM|rror' $(CHECKS_DIR)/reset_xsim.log | head -30; cat $(CHECKS_DIR)/reset_xsim.time; \
	  echo "check-xsim: FAIL"; exit 1; }
	@grep -q '^XSIM PASS' $(CHECKS_DIR)/reset_xsim.log || { echo "check-xsim: FAIL, no pass line"; exit 1; }
	@grep '^XSIM' $(CHECKS_DIR)/reset_xsim.log
	@cat $(CHECKS_DIR)/reset_xsim.time

# SIDE-BY-SIDE RUN
# The bench drives the RTL and a gate netlist from the same pins and zero start state, and
# the two are compared on every core cycle: outputs, and the registers and macro pins in
# tests/lockstep/watch.txt.
# The netlist is not a prerequisite, so that naming final.v never starts the flow.
LOCKSTEP_NETLIST ?= $(BUILD_DIR)/synth.v
LOCKSTEP_DIR ?= $(CHECKS_DIR)/lockstep
LOCKSTEP_ARGS ?= +test=workload
LOCKSTEP_RTL = $(filter-out rtl/bicm.sv,$(RTL_FILES)) $(LOCKSTEP_DIR)/bicm_rtl.sv
BENCH_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON))

.PHONY: check-lockstep
check-lockstep: $(UNITS_DIR)/$(SRAM).v
	@test -f $(LOCKSTEP_NETLIST) || { echo "check-lockstep: FAIL, no netlist $(LOCKSTEP_NETLIST)"; exit 1; }
	@mkdir -p $(LOCKSTEP_DIR)
	@sed 's/^module bicm$$/module bicm_rtl/' rtl/bicm.sv > $(LOCKSTEP_DIR)/bicm_rtl.sv
	@grep -q '^module bicm_rtl$$' $(LOCKSTEP_DIR)/bicm_rtl.sv || { echo "check-lockstep: rtl/bicm.sv has no module line to rename"; exit 1; }
	@python3 tests/lockstep/probes.py tests/lockstep/watch.txt > $(LOCKSTEP_DIR)/lockstep_probes.svh
	@echo "check-lockstep: $(LOCKSTEP_DIR)/netlist.log"
	@env LOCKSTEP_NETLIST=$(LOCKSTEP_NETLIST) LOCKSTEP_DIR=$(LOCKSTEP_DIR) yosys -q -c tests/lockstep/gate_netlist.tcl \
	  > $(LOCKSTEP_DIR)/netlist.log 2>&1 || { tail -20 $(LOCKSTEP_DIR)/netlist.log; echo "check-lockstep: FAIL, netlist"; exit 1; }
	@echo "check-lockstep: $(LOCKSTEP_DIR)/build.log"
	@verilator --binary --timing --timescale 1ns/1ps -j $(UNITS_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --x-initial unique --x-assign unique --top-module bicm_tb -Mdir $(LOCKSTEP_DIR)/obj -o lockstep \
	  -Itb -I$(LOCKSTEP_DIR) $(LOCKSTEP_RTL) tests/lockstep/bicm_lockstep.sv tests/lockstep/clock_gate.v \
	  $(LOCKSTEP_DIR)/bicm_gate.v $(UNITS_DIR)/$(SRAM).v $(BENCH_FILES) > $(LOCKSTEP_DIR)/build.log 2>&1 \
	  || { grep -v '^ ' $(LOCKSTEP_DIR)/build.log | tail -30; echo "check-lockstep: FAIL, build"; exit 1; }
	@timeout 3600 $(LOCKSTEP_DIR)/obj/lockstep $(LOCKSTEP_ARGS) +period_ns=12.152 +verilator+rand+reset+0 \
	  > $(LOCKSTEP_DIR)/run.log 2>&1 || { tail -30 $(LOCKSTEP_DIR)/run.log; echo "check-lockstep: FAIL, run"; exit 1; }
	@grep -E '^(LOCKSTEP|BENCH (PASS|FAIL))' $(LOCKSTEP_DIR)/run.log | head -40
	@grep -q '^LOCKSTEP PASS' $(LOCKSTEP_DIR)/run.log && grep -q '^BENCH PASS' $(LOCKSTEP_DIR)/run.log \
	  || { echo "check-lockstep: FAIL"; exit 1; }

# RTL CONE PROOF
# Next states of the registers and values of the macro pins in tests/rtlcheck/points.txt,
# proved equal between the RTL as written and a netlist by SAT, with every flop behind a
# point paired by name, by a pair line for a register that synthesis merged or renamed,
# or by a constant line. RTLCHECK_FSM names state machines that synthesis recoded to
# one-hot, none since synthesis keeps the written encodings.
RTLCHECK_NETLIST ?= $(BUILD_DIR)/final.v
RTLCHECK_DIR ?= $(CHECKS_DIR)/rtlcheck
RTLCHECK_FSM ?=

.PHONY: check-rtl-cones
check-rtl-cones:
	@test -f $(RTLCHECK_NETLIST) || { echo "check-rtl-cones: FAIL, no netlist $(RTLCHECK_NETLIST)"; exit 1; }
	@mkdir -p $(RTLCHECK_DIR)
	@echo "check-rtl-cones: $(RTLCHECK_DIR)/miter.log"
	@env RTL_FILES="$(RTL_FILES)" RTLCHECK_NETLIST=$(RTLCHECK_NETLIST) RTLCHECK_DIR=$(RTLCHECK_DIR) \
	  RTLCHECK_FSM="$(RTLCHECK_FSM)" yosys -q -c tests/rtlcheck/miter.tcl > $(RTLCHECK_DIR)/miter.log 2>&1 \
	  || { tail -20 $(RTLCHECK_DIR)/miter.log; echo "check-rtl-cones: FAIL, miter"; exit 1; }
	@python3 tests/rtlcheck/cone_check.py $(RTLCHECK_DIR)/miter.il tests/rtlcheck/points.txt $(RTLCHECK_DIR) \
	  | tee $(RTLCHECK_DIR)/result.txt
	@grep -q '^RTLCHECK PASS' $(RTLCHECK_DIR)/result.txt || { echo "check-rtl-cones: FAIL"; exit 1; }

# SCAN
# Chains stitched by location after placement, and the shift simulation through all of them.
.PHONY: scan check-scan
scan: $(BUILD_DIR)/scan.odb
$(BUILD_DIR)/scan.sha1: $(BUILD_DIR)/place.odb FORCE
	$(call stamp,$(BUILD_DIR)/place.odb $(COMMON_TCL) $(FLOW_DIR)/scan.tcl $(SDC_FUNC),$(THREADS))
$(BUILD_DIR)/scan.odb: $(BUILD_DIR)/scan.sha1
	$(call run,scan,$(OPENROAD) $(FLOW_DIR)/scan.tcl)
$(BUILD_DIR)/scan.v $(BUILD_DIR)/scan_chains.txt: $(BUILD_DIR)/scan.odb

SCAN_NETLIST ?= $(BUILD_DIR)/scan.v
SCAN_CHAINS ?= $(BUILD_DIR)/scan_chains.txt
SCAN_SIM_DIR ?= $(CHECKS_DIR)/scan
SCAN_TB := tests/scan/scan_shift_tb.sv
define scan_run
@/usr/bin/time -f 'check-scan $(1): %e s elapsed, %M kB peak' -o $(SCAN_SIM_DIR)/$(1).time \
  timeout 900 vvp -n $(SCAN_SIM_DIR)/scan_shift.vvp +chains=$(SCAN_CHAINS) $(2) > $(SCAN_SIM_DIR)/$(1).log 2>&1 \
  || { grep -E '^(SCAN|scan_shift_tb)|rror' $(SCAN_SIM_DIR)/$(1).log | head -40; echo "check-scan $(1): FAIL"; exit 1; }
@grep -q '^SCAN PASS' $(SCAN_SIM_DIR)/$(1).log || { echo "check-scan $(1): FAIL, no pass line"; exit 1; }
@grep -E '^(SCAN|scan_shift_tb)' $(SCAN_SIM_DIR)/$(1).log | sed 's/^/$(1): /'
@cat $(SCAN_SIM_DIR)/$(1).time
endef
check-scan: $(SCAN_NETLIST) $(SCAN_CHAINS) $(XSIM_SRAM)
	@mkdir -p $(SCAN_SIM_DIR)
	@iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_shift_tb -o $(SCAN_SIM_DIR)/scan_shift.vvp \
	  $(SCAN_TB) $(SCAN_NETLIST) $(XSIM_MODELS) $(XSIM_SRAM) > $(SCAN_SIM_DIR)/build.log 2>&1 \
	  || { tail -30 $(SCAN_SIM_DIR)/build.log; echo "check-scan: FAIL, compile error"; exit 1; }
	$(call scan_run,aligned,+seed=1)
	$(call scan_run,cfg_late,+seed=2 +cfg_delay_ns=10)

# CLOCK TREE, ROUTING AND GDS
# Run-time copy of the SRAM LEF with a gate area on every input, which the kit's view lacks,
# so that antenna repair protects the macros' pins.
SRAM_LEF_RUN := $(BUILD_DIR)/views/$(SRAM).lef
export SRAM_LEF_RUN
$(SRAM_LEF_RUN): $(SRAM_LEF)
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

.PHONY: cts route eco touch finish gds check-clocks signoff
cts: $(BUILD_DIR)/cts.odb
route: $(BUILD_DIR)/route.odb
eco: $(BUILD_DIR)/eco.odb
touch: $(BUILD_DIR)/touch.odb
finish: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds

$(BUILD_DIR)/cts.sha1: $(BUILD_DIR)/scan.odb FORCE
	$(call stamp,$(BUILD_DIR)/scan.odb $(COMMON_TCL) $(FLOW_DIR)/cts.tcl $(SDC_FUNC),$(THREADS))
$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.sha1
	$(call run,cts,$(OPENROAD) $(FLOW_DIR)/cts.tcl)

$(BUILD_DIR)/route.sha1: $(BUILD_DIR)/cts.odb $(SRAM_LEF_RUN) FORCE
	$(call stamp,$(BUILD_DIR)/cts.odb $(SRAM_LEF_RUN) $(COMMON_TCL) $(FLOW_DIR)/route.tcl $(SDC_FUNC),$(THREADS))
$(BUILD_DIR)/route.odb: $(BUILD_DIR)/route.sha1
	$(call run,route,$(OPENROAD) $(FLOW_DIR)/route.tcl)

# Scripted ECO on the routed database: repairs what extraction shows, or copies it.
$(BUILD_DIR)/eco.sha1: $(BUILD_DIR)/route.odb FORCE
	$(call stamp,$(BUILD_DIR)/route.odb $(COMMON_TCL) $(FLOW_DIR)/reroute.tcl $(FLOW_DIR)/route_probe.tcl $(FLOW_DIR)/eco.tcl $(SDC_FUNC),$(THREADS))
$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/eco.sha1
	$(call run,eco,$(OPENROAD) $(FLOW_DIR)/eco.tcl)

# Touch-up on the ECO's routed database: repairs what its extraction shows and reroutes
# only the nets whose pins change.
$(BUILD_DIR)/touch.sha1: $(BUILD_DIR)/eco.odb FORCE
	$(call stamp,$(BUILD_DIR)/eco.odb $(COMMON_TCL) $(FLOW_DIR)/reroute.tcl $(FLOW_DIR)/route_probe.tcl $(FLOW_DIR)/touch.tcl $(SDC_FUNC),$(THREADS))
$(BUILD_DIR)/touch.odb: $(BUILD_DIR)/touch.sha1
	$(call run,touch,$(OPENROAD) $(FLOW_DIR)/touch.tcl)

$(BUILD_DIR)/final.sha1: $(BUILD_DIR)/touch.odb FORCE
	$(call stamp,$(BUILD_DIR)/touch.odb $(COMMON_TCL) $(FLOW_DIR)/finish.tcl,$(THREADS))
$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v: $(BUILD_DIR)/final.sha1
	$(call run,finish,$(OPENROAD) $(FLOW_DIR)/finish.tcl)

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.def $(FLOW_DIR)/gds.py
	$(call run,gds,klayout -zz -r $(FLOW_DIR)/gds.py)

# Clock gating checks, and insertion delay and skew over the sequential sinks, at each corner of
# the functional mode.
CLOCK_MAX_INSERTION ?= 3.5
CLOCK_MAX_SKEW ?= 0.7
CLOCKS_ODB ?= $(BUILD_DIR)/final.odb
check-clocks: $(CLOCKS_ODB)
	@mkdir -p $(CHECKS_DIR)
	@status=0; for corner in ss tt ff; do \
	  env CHECK_ODB=$(CLOCKS_ODB) CHECK_CORNER=$$corner CHECK_MODE=func CHECK_DIR=$(CHECKS_DIR)/clocks \
	    CLOCK_MAX_INSERTION=$(CLOCK_MAX_INSERTION) CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) \
	    $(OPENROAD) $(SCRIPTS_DIR)/check_clocks.tcl > $(CHECKS_DIR)/clocks_$$corner.log 2>&1 || status=1; \
	  grep -E '^(ok|FAIL|check_clocks)' $(CHECKS_DIR)/clocks_$$corner.log; \
	  grep -q '^check_clocks .*: PASS' $(CHECKS_DIR)/clocks_$$corner.log || status=1; \
	done; exit $$status

# Half-cycle legs: the paths from the SRAMs' falling clock at ss, whose worst slack bounds
# the duty cycle of clk_core at the block's pin (a report for the integration notes).
HALF_ODB ?= $(BUILD_DIR)/final.odb
HALF_SPEF ?= $(BUILD_DIR)/final_slow.spef
.PHONY: half-cycle-legs
half-cycle-legs:
	@mkdir -p $(CHECKS_DIR)/half_cycle
	env HALF_ODB=$(HALF_ODB) HALF_SPEF=$(HALF_SPEF) REPORTS_DIR=$(CHECKS_DIR)/half_cycle \
	  $(OPENROAD) $(SCRIPTS_DIR)/half_cycle_legs.tcl > $(CHECKS_DIR)/half_cycle/half_cycle_legs.log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/half_cycle/half_cycle_legs.log; exit 1; }
	@grep '^half_cycle_legs:' $(CHECKS_DIR)/half_cycle/half_cycle_legs.log

# HAND-OFF VIEWS
# GDS, abstract, netlists, SPEF and a Liberty model at each corner, and both modes' SDC, from
# the final database of a revision's build folder (VIEWS_DIR). Nothing is rebuilt here, so
# the folder must already hold the finished block.
VIEWS_DIR ?= $(BUILD_DIR)
HANDOFF_DIR ?= $(VIEWS_DIR)/handoff
# Ports that the functional mode leaves without a timing arc in the models: unread inputs
# and the test controls under case analysis. e_pause is unread in the base revision only.
VIEWS_UNTIMED ?= e_pause s_axil_awaddr[0] s_axil_awaddr[1] \
  s_axil_araddr[0] s_axil_araddr[1] s_axil_wdata[26] s_axil_wdata[27] s_axil_wdata[28] s_axil_wdata[29] \
  s_axil_wdata[30] s_axil_wdata[31] test_mode scan_en
VIEWS_INPUTS := final.odb final.gds final_slow.spef final_fast.spef
VIEWS_ENV = VIEWS_DIR=$(VIEWS_DIR) HANDOFF_DIR=$(HANDOFF_DIR) TYPICAL_LIB=$(TYPICAL_LIB)

# One session for each corner and each mode, as a view written with several corners
# loaded takes the slow corner's clock-to-output.
define views_run
@echo "views $(1) $(2): $(HANDOFF_DIR)/logs/$(1)_$(2).log"
@/usr/bin/time -f 'views $(1) $(2): %e s elapsed, %M kB peak' -o $(HANDOFF_DIR)/logs/$(1)_$(2).time \
  env $(VIEWS_ENV) VIEWS_CORNER=$(1) VIEWS_STEP=$(2) $(OPENROAD) $(FLOW_DIR)/views.tcl \
  > $(HANDOFF_DIR)/logs/$(1)_$(2).log 2>&1 || { tail -30 $(HANDOFF_DIR)/logs/$(1)_$(2).log; exit 1; }
@cat $(HANDOFF_DIR)/logs/$(1)_$(2).time
endef

# CELL ACCOUNT
# Placed cells of the last stage built, by class and by the stage that added them.
ACCOUNT_STAGES := floorplan place scan cts route eco touch final
.PHONY: cell-account
cell-account:
	@stages=""; for stage in $(ACCOUNT_STAGES); do \
	  db=$(BUILD_DIR)/$$stage.odb; [ -f $$db ] || continue; \
	  DUMP_ODB=$$db DUMP_OUT=$(REPORTS_DIR)/cells_$$stage.tsv $(OPENROAD) $(SCRIPTS_DIR)/cell_dump.tcl > /dev/null || exit 1; \
	  stages="$$stages $$stage=$(REPORTS_DIR)/cells_$$stage.tsv"; \
	done; [ -n "$$stages" ] || { echo "cell-account: no database in $(BUILD_DIR)"; exit 1; }; \
	python3 $(SCRIPTS_DIR)/cell_account.py $$stages | tee $(REPORTS_DIR)/cell_account.txt

.PHONY: views check-views
views: $(SRAM_LIB_RUN)
	@for file in $(VIEWS_INPUTS); do test -s $(VIEWS_DIR)/$$file \
	  || { echo "views: $(VIEWS_DIR)/$$file is missing; finish the block first"; exit 1; }; done
	rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)/logs
	cp $(VIEWS_DIR)/final.gds $(HANDOFF_DIR)/bicm.gds
	$(call views_run,ss,physical)
	$(call views_run,ss,model)
	$(call views_run,tt,model)
	$(call views_run,ff,model)
	$(call views_run,ss,func)
	$(call views_run,ss,shift)
	$(MAKE) check-views
	cd $(HANDOFF_DIR) && sha1sum bicm* > SHA1SUMS

check-views:
	python3 $(SCRIPTS_DIR)/check_views.py --handoff $(HANDOFF_DIR) --build $(VIEWS_DIR) \
	  --sdc $(SDC_FUNC) $(SDC_SHIFT) --untimed '$(VIEWS_UNTIMED)'

# SIGN-OFF
# The whole block from a clean build to GDS, the project's own checks, then the sign-off
# command. Takes hours; not part of CI.
# The port, reset and scan checks read the final netlist, whose scan outputs are driven.
FINAL_CHECKS = CHECK_NETLIST=$(BUILD_DIR)/final.v SCAN_NETLIST=$(BUILD_DIR)/final.v \
  CHECKS_DIR=$(BUILD_DIR)/checks_final CHECK_PORTS_TIED= \
  CHECK_PORTS_LATCHES='scan_lockup_*' XSIM_DEFINES=-DSCAN_STITCHED
# Every check runs even when one before it fails; the target fails if any did. Three
# branches run side by side once the base's GDS is built: the base's own checks, the
# base's sign-off and views, and the pause revision with all of its checks.
# SIGNOFF_ARGS goes to both sign-off runs; --record writes their figures to
# runs/signoff.csv. The release bars (signoff run --release) compare the figures with
# that record and take a run of their own after it: signoff refuses --release with
# --record (release-2).
SIGNOFF_ARGS ?=
.PHONY: signoff signoff-own signoff-base
signoff: $(BUILD_DIR)/final.gds
	@$(MAKE) -k -j3 --output-sync=line signoff-own signoff-base pause-signoff \
	  || { echo "make signoff: a check failed (see above)"; exit 1; }

signoff-own: $(BUILD_DIR)/final.gds
	@status=0; \
	$(MAKE) own-checks $(FINAL_CHECKS) || status=1; \
	$(MAKE) check-scan $(FINAL_CHECKS) || status=1; \
	$(MAKE) check-clocks || status=1; \
	$(MAKE) check-floorplan CHECK_ODB=$(BUILD_DIR)/final.odb || status=1; \
	$(MAKE) check-gds-antennas || status=1; \
	$(MAKE) check-rtl-cones || status=1; \
	$(MAKE) check-lockstep LOCKSTEP_NETLIST=$(BUILD_DIR)/final.v LOCKSTEP_DIR=$(CHECKS_DIR)/lockstep_final || status=1; \
	exit $$status

signoff-base: $(BUILD_DIR)/final.gds
	@status=0; \
	signoff run signoff/bicm.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) views || status=1; \
	exit $$status

# The pause revision: its ECO on the base's final database, the same own checks on its
# netlist and database (the chain list names the spare flop by its new name), its sign-off
# and its views.
PAUSE_CHECKS = CHECK_NETLIST=$(PAUSE_DIR)/final.v SCAN_NETLIST=$(PAUSE_DIR)/final.v \
  SCAN_CHAINS=$(PAUSE_DIR)/scan_chains.txt CHECKS_DIR=$(PAUSE_DIR)/checks_final \
  CHECK_PORTS_TIED= CHECK_PORTS_LATCHES='scan_lockup_*' \
  XSIM_DEFINES=-DSCAN_STITCHED
.PHONY: pause-signoff
pause-signoff: pause-rtl pause-tb pause-synth pause-gds
	sed 's/ spare_pause_flop_0 / pause_pin_reg /' $(BUILD_DIR)/scan_chains.txt > $(PAUSE_DIR)/scan_chains.txt
	@status=0; \
	$(MAKE) own-checks $(PAUSE_CHECKS) || status=1; \
	$(MAKE) check-scan $(PAUSE_CHECKS) || status=1; \
	$(MAKE) check-clocks CLOCKS_ODB=$(PAUSE_DIR)/final.odb CHECKS_DIR=$(PAUSE_DIR)/checks || status=1; \
	$(MAKE) check-floorplan CHECK_ODB=$(PAUSE_DIR)/final.odb || status=1; \
	$(MAKE) check-gds-antennas GDS_ANTENNA_GDS=$(PAUSE_DIR)/final.gds CHECKS_DIR=$(PAUSE_DIR)/checks || status=1; \
	signoff run signoff/bicm_pause.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) views VIEWS_DIR=$(PAUSE_DIR) VIEWS_UNTIMED="$(filter-out e_pause,$(VIEWS_UNTIMED))" || status=1; \
	exit $$status

# PAUSE REVISION
# The refresh-pause revision is the frozen base plus the patches in eco/, each applied to a fresh
# copy under PAUSE_DIR. A patch that does not apply exactly fails the target.
PAUSE_DIR := build/bicm_pause
PAUSE_JSON := eco/design_pause.json
PAUSE_PATCH := patch --batch --forward --fuzz=0 --no-backup-if-mismatch --quiet -p1 -d $(PAUSE_DIR)

PAUSE_EDITS := eco/pause_edits.txt

.PHONY: pause-rtl pause-tb pause-synth pause-cones pause-edits pause-eco pause-gds
pause-rtl: $(PAUSE_DIR)/rtl.stamp
pause-tb: $(PAUSE_DIR)/tb.stamp

$(PAUSE_DIR)/rtl.stamp: eco/pause_rtl.patch $(wildcard rtl/*.sv)
	rm -rf $(PAUSE_DIR)/rtl $@
	@mkdir -p $(PAUSE_DIR)
	cp -r rtl $(PAUSE_DIR)/rtl
	$(PAUSE_PATCH) < eco/pause_rtl.patch
	@touch $@

$(PAUSE_DIR)/tb.stamp: eco/pause_tb.patch $(wildcard tb/*)
	rm -rf $(PAUSE_DIR)/tb $@
	@mkdir -p $(PAUSE_DIR)
	cp -r tb $(PAUSE_DIR)/tb
	$(PAUSE_PATCH) < eco/pause_tb.patch
	@touch $@

pause-synth: pause-rtl
	$(MAKE) synth BUILD_DIR=$(PAUSE_DIR) DESIGN_JSON=$(PAUSE_JSON)

# Gates of the pause netlist that differ from the base, cone by cone, for the physical ECO.
pause-cones: pause-synth synth
	python3 $(SCRIPTS_DIR)/eco_cones.py --pause $(PAUSE_DIR)/synth.v --base $(BUILD_DIR)/synth.v \
	  --source pause_pin_reg --liberty $(SLOW_LIB) --macro-liberty $(SRAM_LIB) --out $(PAUSE_DIR)/eco_cones.txt

# The ECO's edit list applied to the base's synthesized netlist, which must then compute
# the pause netlist's function at every register, macro and port.
pause-edits: pause-synth synth
	python3 $(SCRIPTS_DIR)/eco_cones.py --edits $(PAUSE_EDITS) --pause $(PAUSE_DIR)/synth.v --base $(BUILD_DIR)/synth.v \
	  --source pause_pin_reg --liberty $(SLOW_LIB) --macro-liberty $(SRAM_LIB) --out $(PAUSE_DIR)/eco_patched.v

# The ECO on the base's final database, which it reads and leaves as it is. The revision's
# database, DEF, netlist and SPEF go to PAUSE_DIR, and its GDS is streamed as the base's.
# gds.py puts each SRAM on the corner that the DEF gives it, whether KLayout finds the
# SRAM's LEF or not (signoff-pause-1's gds/cells failed when an earlier rule moved
# SRAMs that the reader had already placed).
pause-eco: $(PAUSE_DIR)/final.odb
pause-gds: $(PAUSE_DIR)/final.gds

# The pause synthesis runs make again with BUILD_DIR set to PAUSE_DIR, where these rules
# would name the base stages' own targets.
ifneq ($(BUILD_DIR),$(PAUSE_DIR))
$(PAUSE_DIR)/final.sha1: $(BUILD_DIR)/final.odb FORCE
	$(call stamp,$(BUILD_DIR)/final.odb $(PAUSE_EDITS) $(COMMON_TCL) $(FLOW_DIR)/reroute.tcl $(FLOW_DIR)/route_probe.tcl $(FLOW_DIR)/eco_pause.tcl $(SDC_FUNC),$(THREADS))

$(PAUSE_DIR)/final.odb $(PAUSE_DIR)/final.def $(PAUSE_DIR)/final.v $(PAUSE_DIR)/final.gds: private LOGS_DIR = $(PAUSE_DIR)/logs
$(PAUSE_DIR)/final.odb $(PAUSE_DIR)/final.def $(PAUSE_DIR)/final.v: $(PAUSE_DIR)/final.sha1
	$(call run,eco_pause,env BUILD_DIR=$(PAUSE_DIR) REPORTS_DIR=$(PAUSE_DIR)/reports BASE_ODB=$(BUILD_DIR)/final.odb \
	  PAUSE_EDITS=$(PAUSE_EDITS) $(OPENROAD) $(FLOW_DIR)/eco_pause.tcl)

$(PAUSE_DIR)/final.gds: $(PAUSE_DIR)/final.def $(FLOW_DIR)/gds.py
	$(call run,gds,env BUILD_DIR=$(PAUSE_DIR) klayout -zz -r $(FLOW_DIR)/gds.py)
endif

# Pause unit benches: the registered pause driven into the cell interleaver and the LDPC encoder of
# the patched RTL, every cycle checked against the model's schedule. They reuse the hold benches'
# model dumps.
.PHONY: pause-units
PAUSE_UNITS_DIR := $(PAUSE_DIR)/units
PAUSE_CIL_FILES = $(addprefix $(PAUSE_DIR)/rtl/,bicm_pkg.sv bicm_cil_permutation.sv bicm_cil_shift.sv \
  bicm_cil_writer.sv bicm_cil_drain.sv bicm_cil.sv bicm_sram.sv) $(UNITS_CIL_SRAM) eco/unit/cil_pause_tb.sv
PAUSE_LDPC_FILES = $(addprefix $(PAUSE_DIR)/rtl/,bicm_pkg.sv bicm_ldpc_rom.sv bicm_ldpc.sv bicm_sram.sv) \
  $(UNITS_DIR)/$(SRAM).v eco/unit/ldpc_pause_tb.sv
CIL_PAUSE_PLAN = +plan=$(PAUSE_UNITS_DIR)/cil_pause_plan.txt
LDPC_PAUSE_PLAN = +plan=$(UNITS_DIR)/ldpc_plan.txt

# Runs one pause unit bench on one schedule and prints its summary and pass lines.
define pause_unit_run
@$(PAUSE_UNITS_DIR)/$(1)/$(1)_pause_tb +schedule=$(PAUSE_UNITS_DIR)/$(1)_pause_$(2).txt $(3) \
  > $(PAUSE_UNITS_DIR)/$(1)/$(2).log 2>&1 || { echo "$(1) $(2): FAIL, $(PAUSE_UNITS_DIR)/$(1)/$(2).log"; \
  grep -v '$(UNITS_KIT_NOISE)' $(PAUSE_UNITS_DIR)/$(1)/$(2).log | tail -30; exit 1; }
@grep -q '^PASS $(1)_pause_tb' $(PAUSE_UNITS_DIR)/$(1)/$(2).log || { echo "$(1) $(2): FAIL, no pass line"; exit 1; }
@grep -E '^($(1)_pause_tb:|PASS)' $(PAUSE_UNITS_DIR)/$(1)/$(2).log | sed 's/^/$(1) $(2): /'
endef

pause-units: $(PAUSE_UNITS_DIR)/schedules.stamp $(PAUSE_UNITS_DIR)/cil/cil_pause_tb $(PAUSE_UNITS_DIR)/ldpc/ldpc_pause_tb
	$(call pause_unit_run,cil,none,$(CIL_PAUSE_PLAN))
	$(call pause_unit_run,cil,random,$(CIL_PAUSE_PLAN) +expect_pause=1)
	$(call pause_unit_run,cil,single,$(CIL_PAUSE_PLAN) +expect_pause=1)
	$(call pause_unit_run,ldpc,none,$(LDPC_PAUSE_PLAN))
	$(call pause_unit_run,ldpc,random,$(LDPC_PAUSE_PLAN) +expect_pause=1)
	$(call pause_unit_run,ldpc,single,$(LDPC_PAUSE_PLAN) +expect_pause=1)

$(PAUSE_UNITS_DIR)/schedules.stamp: $(UNITS_DIR)/plans.stamp eco/unit/prepare_pause.py model/bicm_model.py
	@mkdir -p $(@D)
	env PYTHONDONTWRITEBYTECODE=1 python3 eco/unit/prepare_pause.py $(UNITS_DIR) $(PAUSE_UNITS_DIR)
	@touch $@

$(PAUSE_UNITS_DIR)/cil/cil_pause_tb: $(PAUSE_DIR)/rtl.stamp eco/unit/cil_pause_tb.sv $(UNITS_CIL_SRAM)
	$(call unit_build,$(PAUSE_CIL_FILES))

$(PAUSE_UNITS_DIR)/ldpc/ldpc_pause_tb: $(PAUSE_DIR)/rtl.stamp eco/unit/ldpc_pause_tb.sv $(UNITS_DIR)/$(SRAM).v
	$(call unit_build,$(PAUSE_LDPC_FILES))
