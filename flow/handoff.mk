.PHONY: handoff

# hand-off views of a level, in one folder: make handoff LEVEL=dcu_top
HANDOFF = build/handoff
HANDOFF_MODES = func shift
HANDOFF_BLOCK_VIEWS_dcu_top = $(filter %.lib,$(VIEWS_dcu_channel))

define handoff_rules
HANDOFF_VIEWS_$(1) = $(patsubst build/$(1)/%,$(HANDOFF)/$(1)/%,$(VIEWS_$(1)))
HANDOFF_FILES_$(1) = $(HANDOFF)/$(1)/$(1).gds $$(HANDOFF_VIEWS_$(1)) $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1).$(mode).sdc)

$(HANDOFF)/$(1)/$(1).gds: build/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$$(HANDOFF_VIEWS_$(1)): $(HANDOFF)/$(1)/%: build/$(1)/%
	@mkdir -p $$(@D)
	cp $$< $$@

# The mode files source the level's constraints, and those source the
# sign-off command's procedures for the port budgets, which chip integration
# does not have. The timer writes the constraints back out as it holds them
# on the routed database, so the hand-off file stands alone.
$(HANDOFF)/$(1)/$(1).%.sdc: constraints/$(1).%.sdc constraints/$(1).sdc build/$(1)/final.odb \
  $(filter %.spef,$(VIEWS_$(1))) $(HANDOFF_BLOCK_VIEWS_$(1)) scripts/report/handoff_sdc.tcl
	@mkdir -p $$(@D) build/$(1)/logs
	@echo "$(1): hand-off constraints, $$*"
	@env LEVEL=$(1) BUILD=build/$(1) THREADS=$(THREADS) SDC=constraints/$(1).$$*.sdc OUT=$$@ \
	  openroad -no_init -no_splash -exit scripts/report/handoff_sdc.tcl > build/$(1)/logs/handoff_$$*.log 2>&1 \
	  || { tail -20 build/$(1)/logs/handoff_$$*.log; exit 1; }

$(HANDOFF)/$(1)/SHA256SUMS: $$(HANDOFF_FILES_$(1))
	cd $(HANDOFF)/$(1) && sha256sum $$(notdir $$^) > SHA256SUMS.part && mv SHA256SUMS.part SHA256SUMS
endef

$(eval $(call handoff_rules,dcu_channel))
$(eval $(call handoff_rules,dcu_top))

handoff: $(HANDOFF)/$(LEVEL)/SHA256SUMS
	@ls -l $(HANDOFF)/$(LEVEL)

# The hand-off documents include tables that these scripts write from a run's
# routed databases and sign-off results: by default the release run in build/.
FIGURE_RUN ?= release
FIGURE_RUNS = --run $(FIGURE_RUN) dcu_channel build --run $(FIGURE_RUN) dcu_top build
.PHONY: handoff-figures

handoff-figures:
	$(PYTHON) scripts/report/schedule_table.py $(FIGURE_RUNS) --out doc/schedule_table.inc
	$(ODB_PYTHON) scripts/report/hold_buffer_table.py $(FIGURE_RUNS) --out doc/hold_buffers.inc
	$(PYTHON) scripts/report/supply_record.py $(FIGURE_RUNS) --out doc/supply.inc
	$(PYTHON) scripts/report/cells_by_unit.py $(FIGURE_RUNS) --out doc/cells_by_unit.inc
