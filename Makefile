SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
# Databases reached only through pattern rules (the top's 6_final.odb) would
# otherwise count as intermediate files and be deleted after the run.
.SECONDARY:
.DEFAULT_GOAL := synth

# TOOLS
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3
SIGNOFF ?= signoff

# Every run uses this many threads, so that results repeat. The top's
# routing runs alone after its partitions, so it gets more.
THREADS := 4
THREADS_otlrx := 8
level_threads = $(or $(THREADS_$(1)),$(THREADS))
export OMP_NUM_THREADS := $(THREADS)

# DESIGN
LEVELS := otlrx otl_lane otl_xbar
BUILD := build
CORE_PERIOD_PS := 889

# build/ may be a link to a cache that a new machine lacks.
$(shell [ -L $(BUILD) ] && mkdir -p "$$(readlink -m $(BUILD))")

# Each level reads the RTL list of its own design file.
TOP_DESIGN := design.json
design_file = $(if $(filter otlrx,$(1)),$(TOP_DESIGN),designs/$(1).json)
rtl_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(call design_file,$(1)))

# STAGE INPUTS
# A stage is redone when the content of its inputs changes, never on dates:
# the checkout is laid anew in every session. Each stage keeps a list of
# input hashes, rewritten only when it differs, and depends on that list.
# Usage: $(call input_hash,FILES,SETTINGS)
define input_hash
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(strip $(2))'; } >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# SYNTHESIS
SYNTH_NETLISTS := $(foreach level,$(LEVELS),$(BUILD)/$(level)/1_synth.v)
SYNTH_HASHES := $(SYNTH_NETLISTS:.v=.hash)

$(SYNTH_HASHES): $(BUILD)/%/1_synth.hash: FORCE
	$(call input_hash,$(call rtl_files,$*) flow/synth.tcl flow/sync_reset_map.v flow/common.tcl,level=$* period=$(CORE_PERIOD_PS) yosys=$(shell $(YOSYS) -V))

$(SYNTH_NETLISTS): $(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.hash
	LEVEL=$* OUT_DIR=$(@D) RTL_FILES="$(call rtl_files,$*)" SYNTH_PERIOD_PS=$(CORE_PERIOD_PS) THREADS=$(THREADS) \
	  $(YOSYS) -q -l $(@D)/1_synth.log -c flow/synth.tcl
	@cat $(@D)/1_synth_cells.txt

.PHONY: synth $(addprefix synth-,$(LEVELS))
synth: $(SYNTH_NETLISTS)
$(addprefix synth-,$(LEVELS)): synth-%: $(BUILD)/%/1_synth.v

# EARLY SIGN-OFF
# Constraints and taps of each level, on its placed database once there is
# one, else on its synthesized netlist.
EARLY_VIEW = $(firstword $(wildcard $(BUILD)/$(1)/3_place.odb) $(BUILD)/$(1)/1_synth.v)
# The top reads its partitions' views once all of them exist.
EARLY_VARS = $(if $(filter otlrx,$(1)),-D views=$(if $(filter-out $(wildcard $(partition_lefs)),$(partition_lefs)),rtl,partitions))

.PHONY: early $(addprefix early-,$(LEVELS))
early: $(addprefix early-,$(LEVELS))
$(addprefix early-,$(LEVELS)): early-%: $(BUILD)/%/1_synth.v
	$(SIGNOFF) run signoff/$*.toml --early $(call EARLY_VIEW,$*) $(call EARLY_VARS,$*)

include flow/physical.mk
include flow/handoff.mk

# MODEL CHECKING
# The Murphi models of the deskew protocol, outside CI: about three minutes.
.PHONY: model
model:
	MODEL_BUILD_DIR=$(BUILD)/model/murphi model/murphi/run_models.sh

# OWN CHECKS
# What signoff does not judge: a four-state reset simulation, a shift
# through every scan chain, the SLVT share, the plain channel widths, flat
# timing across the levels with the partition budgets in every placement,
# the idle to full-load power ratio, and the bench at other accepted slice
# widths. Each has a bad input that it must fail on; a faulted run passes
# only when the fault is caught.
.PHONY: own-checks xcheck scan-check vt-share channels flat-timing idle-power slice-widths
own-checks: xcheck scan-check vt-share channels flat-timing idle-power check-gds-case slice-widths

xcheck:
	$(PYTHON) tests/xcheck/run.py
	$(PYTHON) tests/xcheck/run.py --fault tests/xcheck/faults/xbar_columns_no_reset.patch

# Read on the final databases, since the clock tree, repair and ECO stages
# rewire the scan nets after the stitch.
scan-check: $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_final.odb)
	$(PYTHON) tests/scan/run.py
	$(PYTHON) tests/scan/run.py --level otl_lane --cut
	$(PYTHON) tests/scan/run.py --mix

# Read on the final databases, which hold the ECO's threshold-voltage swaps.
vt-share: $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_final.odb)
	$(PYTHON) tests/vt_share.py $^
	@if $(PYTHON) tests/vt_share.py tests/cases/vt_share_bad.v >/dev/null 2>&1; then \
	  echo "vt_share.py passed a netlist with 40% SLVT"; exit 1; fi

channels: $(BUILD)/otlrx/3_place.odb
	$(PYTHON) tests/channels.py $<
	@if $(PYTHON) tests/channels.py tests/cases/channels_bad.json >/dev/null 2>&1; then \
	  echo "channels.py passed a 19.7 um channel"; exit 1; fi

FINAL_VIEWS := $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_final.odb)

flat-timing: $(FINAL_VIEWS)
	$(PYTHON) tests/flat/run.py --fault tests/cases/flat_clock_delay.json
	$(PYTHON) tests/flat/run.py --fault tests/cases/flat_xbar_clock_delay.json
	$(PYTHON) tests/flat/run.py

# Hold buffers of each level by the class of endpoint they serve (a report).
.PHONY: hold-buffers
hold-buffers: $(FINAL_VIEWS)
	for level in $(LEVELS); do $(PYTHON) tests/hold_buffers.py $$level || exit 1; done
	@if $(PYTHON) tests/hold_buffers.py otl_lane --database $(BUILD)/otl_lane/3_place.odb \
	  --counts tests/cases/hold_buffers_placed.json >/dev/null 2>&1; then \
	  echo "hold_buffers.py passed a placed lane with no hold buffer"; exit 1; fi

# Core clock insertion of each partition's builder tree against a tree of
# fixed depth built by query, both on the placed database (a report).
.PHONY: tree-probe
tree-probe: $(foreach part,otl_lane otl_xbar,$(BUILD)/$(part)/3_place.odb)
	rm -f $(foreach part,otl_lane otl_xbar,$(BUILD)/$(part)/reports/tree_probe_*.rpt)
	jobs=""; for part in otl_lane otl_xbar; do for tree in builder fixed; do \
	  LEVEL=$$part TREE=$$tree $(OPENROAD) -no_init -no_splash -exit -threads 2 \
	    flow/tree_probe.tcl > $(BUILD)/$$part/tree_probe_$$tree.log 2>&1 & jobs="$$jobs $$!"; \
	done; done; for job in $$jobs; do wait $$job; done
	for part in otl_lane otl_xbar; do head -11 $(BUILD)/$$part/reports/tree_probe_*.rpt; done

# Sign-off runs the bench at the package's width alone.
slice-widths:
	$(PYTHON) tests/slice_width/run.py
	$(PYTHON) tests/slice_width/run.py --width 48 --fault tests/cases/xbar_slice_base_pad.patch

idle-power: $(FINAL_VIEWS)
	$(PYTHON) tests/power/run.py --stage synth --fault tests/cases/power_gates_open.json
	$(PYTHON) tests/power/run.py

# SIGN-OFF
# Every level is rebuilt to GDS, partitions first, and judged by the sign-off
# command, then the own checks run. The two partitions build side by side,
# four threads each. A level or an own check that fails does not stop the
# others, and the run fails at the end.
SIGNOFF_JOBS := 8
SIGNOFF_ARGS ?= --record
.PHONY: signoff $(addprefix signoff-,$(LEVELS))
define signoff_partition
signoff-$(1): $(BUILD)/$(1)/6_final.gds $(BUILD)/$(1)/$(1)_TT.lib $(BUILD)/$(1)/$(1)_FF.lib
	$(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
endef
$(foreach part,$(PARTITIONS),$(eval $(call signoff_partition,$(part))))
signoff-otlrx: $(BUILD)/otlrx/6_final.gds abstracts
	$(SIGNOFF) run signoff/otlrx.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff:
	status=0; \
	$(MAKE) -k -j2 $(addprefix signoff-,$(PARTITIONS)) || status=1; \
	for target in signoff-otlrx own-checks; do \
	  $(MAKE) -k $$target || status=1; \
	done; \
	exit $$status

# CONTINUOUS INTEGRATION
# Model tests, the bench and its mutants, the bench at other slice widths,
# both partitions through placement with their floorplan checks, and the
# early constraint check of every level.
# The partitions' func constraints take the scan ports out of timing, and
# those ports reach flops only once the chains are stitched in placement.
.PHONY: ci test-model ci-bench
ci: test-model ci-bench slice-widths place-otl_lane place-otl_xbar check-floorplan-otl_lane check-floorplan-otl_xbar \
  check-floorplan-case early

test-model:
	$(PYTHON) -m pytest -q model

ci-bench:
	$(SIGNOFF) run signoff/otlrx.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_otlrx


.PHONY: clean
clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))
