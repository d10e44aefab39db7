# HAND-OFF
# The views that chip integration takes, one folder a level, all from the
# final databases. The partitions' Liberty and LEF are the views that the top
# was built against, and the top's own are written the same way with them
# read. Hashes, logs and session reports stay under work/.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_MODES := func shift
STA ?= sta

handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .v .lef _pins.csv \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

# Usage: $(call run_handoff,LEVEL,SCRIPT,LOG,EXTRA ENVIRONMENT)
define run_handoff
	@mkdir -p $(HANDOFF_WORK)/$(1)/logs
	LEVEL=$(1) HANDOFF_DIR=$(HANDOFF)/$(1) WORK_DIR=$(HANDOFF_WORK)/$(1) $(4) \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/$(2).tcl \
	  >$(HANDOFF_WORK)/$(1)/logs/$(3).log 2>&1 || { tail -n 40 $(HANDOFF_WORK)/$(1)/logs/$(3).log; exit 1; }
endef

.PHONY: handoff
handoff: $(foreach level,$(LEVELS),$(call handoff_files,$(level))) $(HANDOFF)/otlrx/otlrx_flat_timing.rpt \
  $(HANDOFF)/otlrx/otlrx_views_against_flat.rpt
	@echo "hand-off views of $(LEVELS) in $(HANDOFF)/"

# The partition views must come from the final databases.
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
ifneq ($(ABSTRACT_STAGE),6_final)
$(error make handoff needs the partition views of 6_final, not $(ABSTRACT_STAGE))
endif
endif

# LAYOUT, NETLIST, PARASITICS AND PINS
# The kit has one set of extraction rules, so every corner gets the same SPEF.
define handoff_copies
$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF)/$(1)/$(1).v: $(BUILD)/$(1)/6_final.v
	@mkdir -p $$(@D)
	cp $$< $$@
$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef): $(BUILD)/$(1)/6_final.spef
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF)/$(1)/$(1)_pins.csv: $(BUILD)/$(1)/6_final.def flow/pin_order.py
	$(PYTHON_EXE) flow/pin_order.py $$< $$@ --command "make handoff"
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_copies,$(level))))

# CONSTRAINTS
# One session a mode. The written SDC stands alone, with the port delays
# placed against the routed tree.
define handoff_sdc
$(HANDOFF_WORK)/$(1)/sdc_$(2).hash: $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef \
  $(if $(filter otlrx,$(1)),$(foreach corner,$(VIEW_CORNERS),$(call partition_libs,$(corner)))) FORCE
	$$(call input_hash,$$(filter-out FORCE,$$^) flow/sdc/$(1)_$(2).sdc flow/handoff_sdc.tcl flow/common.tcl,level=$(1) mode=$(2))
$(HANDOFF)/$(1)/$(1)_$(2).sdc: $(HANDOFF_WORK)/$(1)/sdc_$(2).hash
	$$(call run_handoff,$(1),handoff_sdc,sdc_$(2),MODE=$(2))
endef
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))

# LIBERTY AND LEF
define handoff_partition_view
$(HANDOFF)/$(1)/$(1)_$(2).lib: $(BUILD)/$(1)/$(1)_$(2).lib
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach part,$(PARTITIONS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_partition_view,$(part),$(corner)))))
$(foreach part,$(PARTITIONS),$(HANDOFF)/$(part)/$(part).lef): $(HANDOFF)/%.lef: $(BUILD)/%.lef
	@mkdir -p $(@D)
	cp $< $@

# The top's views: one corner a session, the LEF with the slow view.
define handoff_top_view
$(HANDOFF_WORK)/otlrx/views_$(1).hash: $(BUILD)/otlrx/6_final.odb $(BUILD)/otlrx/6_final.spef $(call partition_libs,$(1)) FORCE
	$$(call input_hash,$$(filter-out FORCE,$$^) flow/handoff_views.tcl flow/common.tcl flow/sdc/otlrx_func.sdc,level=otlrx corner=$(1))
$(HANDOFF)/otlrx/otlrx_$(1).lib: $(HANDOFF_WORK)/otlrx/views_$(1).hash
	$$(call run_handoff,otlrx,handoff_views,views_$(1),CORNER=$(1))
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_top_view,$(corner))))
$(HANDOFF)/otlrx/otlrx.lef: $(HANDOFF)/otlrx/otlrx_SS.lib ;

# FLAT TIMING
# The own check's flat session script, run on the assembled design in each
# mode at SS and FF. Every session keeps its full reports under work/, and
# the excerpt gathers the slack of each path group, the clock skew and
# insertion, and the worst paths. It reports and does not judge: the limits
# stay with tests/flat/run.py.
HANDOFF_FLAT_SESSIONS := func_SS func_FF shift_SS shift_FF
HANDOFF_FLAT := $(HANDOFF_WORK)/otlrx/flat

define handoff_flat
$(HANDOFF_FLAT)/$(1).hash: $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_final.v $(BUILD)/$(level)/6_final.spef) FORCE
	$$(call input_hash,$$(filter-out FORCE,$$^) flow/sdc/otlrx_$(word 1,$(subst _, ,$(1))).sdc \
	  flow/handoff_flat.tcl tests/flat/flat.tcl flow/common.tcl,session=$(1))
$(HANDOFF_FLAT)/$(1)/excerpt.rpt: $(HANDOFF_FLAT)/$(1).hash
	@mkdir -p $$(@D)
	MODE=$(word 1,$(subst _, ,$(1))) CORNER=$(word 2,$(subst _, ,$(1))) WORK_DIR=$(HANDOFF_WORK)/otlrx \
	  $(STA) -no_init -no_splash -threads $(THREADS) -exit flow/handoff_flat.tcl >$$(@D)/sta.log 2>&1 \
	  || { tail -n 40 $$(@D)/sta.log; exit 1; }
endef
$(foreach session,$(HANDOFF_FLAT_SESSIONS),$(eval $(call handoff_flat,$(session))))

$(HANDOFF)/otlrx/otlrx_flat_timing.rpt: $(foreach session,$(HANDOFF_FLAT_SESSIONS),$(HANDOFF_FLAT)/$(session)/excerpt.rpt)
	@mkdir -p $(@D)
	{ echo "Flat timing of otlrx with its partitions in place (make handoff)"; \
	  for excerpt in $^; do echo; cat $$excerpt; done; } >$@

# FLAT TIMING EXCERPT
# The committed excerpt in runs/: slack tables, skew, insertion and the worst
# path of each session, and the partition budget table of the own flat check
# (make flat-timing). The case cuts the last session's hold paths, which the
# generator must refuse.
.PHONY: flat-excerpt flat-excerpt-case
flat-excerpt: $(HANDOFF)/otlrx/otlrx_flat_timing.rpt $(BUILD)/owncheck/flat/summary.txt flat-excerpt-case
	$(PYTHON_EXE) flow/flat_excerpt.py $< runs/otlrx_flat_timing.txt --budgets $(BUILD)/owncheck/flat/summary.txt

flat-excerpt-case: $(HANDOFF)/otlrx/otlrx_flat_timing.rpt
	@mkdir -p $(HANDOFF_WORK)
	@sed '/^WORST hold PATHS (shift FF/,$$d' $< >$(HANDOFF_WORK)/flat_excerpt_case.rpt
	@if $(PYTHON_EXE) flow/flat_excerpt.py $(HANDOFF_WORK)/flat_excerpt_case.rpt \
	  $(HANDOFF_WORK)/flat_excerpt_case.txt >/dev/null 2>&1; then \
	  echo "flat_excerpt.py passed a report without its last hold paths"; exit 1; fi

# PIN ORDERS
# The committed pin tables, one a level. The case moves the lane's clk pin
# into the middle of the die, which the generator must refuse.
.PHONY: pin-orders pin-order-case
pin-orders: $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_final.def) pin-order-case
	for level in $(LEVELS); do \
	  $(PYTHON_EXE) flow/pin_order.py $(BUILD)/$$level/6_final.def doc/pins/$$level.csv --command "make pin-orders"; \
	done

pin-order-case: $(BUILD)/otl_lane/6_final.def
	@mkdir -p $(HANDOFF_WORK)
	@if $(PYTHON_EXE) flow/pin_order.py \
	  <(awk '/^PINS /{pins=1} /^END PINS/{pins=0} pins && /^ *- clk /{found=1} \
	    found && /FIXED/{sub(/FIXED \( -?[0-9]+ -?[0-9]+ \)/, "FIXED ( 40176 48600 )"); found=0} 1' $<) \
	  $(HANDOFF_WORK)/pin_order_case.csv --command pin-order-case >/dev/null 2>&1; then \
	  echo "pin_order.py passed a signal pin in the middle of the die"; exit 1; fi

# VIEWS AGAINST FLAT TIMING
# Worst slack through every partition pin, from the top with the partition
# views and from the flat design, func mode at SS and FF. The case names a
# lane pin that the flat design lacks, which the script must refuse.
VIEWS_COMPARE := $(HANDOFF_WORK)/otlrx/views_compare

$(HANDOFF)/otlrx/otlrx_views_against_flat.rpt: $(BUILD)/otlrx/6_final.odb \
  $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_final.v $(BUILD)/$(level)/6_final.spef) \
  $(foreach corner,SS FF,$(call partition_libs,$(corner))) flow/compare_views.py flow/compare_views.tcl \
  tests/flat/flat.tcl flow/sdc/otlrx_func.sdc flow/common.tcl
	@mkdir -p $(@D)
	@if $(PYTHON_EXE) flow/compare_views.py --work $(VIEWS_COMPARE)/case --corners SS \
	  --fault-pin 'u_lane0/rd_addr[6]' >/dev/null 2>&1; then \
	  echo "compare_views.py passed a flat pin that does not exist"; exit 1; fi
	$(PYTHON_EXE) flow/compare_views.py --work $(VIEWS_COMPARE) --report $@
