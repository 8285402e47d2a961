LEVEL ?= dcu_channel
# Detailed routing and repair repeat exactly only at one thread count, so
# every stage runs at this one.
override THREADS := 8
FIFO_DEPTH ?=
PYTHON ?= python3
export FLOW_HOME ?= /opt/orfs/flow

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE ci synth floorplan pdn scan global_place resize place congestion images routed-image ci-check clean-level

STAMP = $(PYTHON) flow/stamp.py
comma = ,
design_json = $(if $(filter dcu_top,$(1)),design.json,designs/$(1).json)
rtl_files = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(call design_json,$(1)))
flow_sdc = $(firstword $(wildcard constraints/$(1).flow.sdc constraints/$(1).func.sdc) build/flow/$(1).sdc)

# a level may replace a stage's script with one of its own
stage_script = $(firstword $(wildcard flow/$(1)/stages/$(2).tcl) flow/lib/$(2).tcl)

# A stage is one openroad process, but for the ECO's, whose driver runs its
# rounds, routes and extractions as processes one after another.
stage_command = $(or $(STAGE_COMMAND_$(1)),openroad -no_init -no_splash -exit)
STAGE_COMMAND_eco = $(PYTHON) flow/lib/eco_driver.py

# one stage: a stamp of its inputs' content, and the database that follows from it
# $(1) level, $(2) stage script, $(3) output, $(4) input database, $(5) extra inputs
define openroad_stage
build/$(1)/stamps/$(2): $(4) $$(BLOCK_VIEWS_$(1)) FORCE
	@$$(STAMP) $$@ $(4) $$(BLOCK_VIEWS_$(1)) flow/lib/flow.tcl flow/lib/platform.tcl $(call stage_script,$(1),$(2)) \
	  flow/$(1)/setup.tcl $$(SDC_$(1)) $$(wildcard constraints/$(1).sdc) $(5)

build/$(1)/$(3): build/$(1)/stamps/$(2)
	@mkdir -p build/$(1)/logs
	@echo "$(1): $(2)"
	@/usr/bin/time -f "$(2) %e s %M KB" -o build/$(1)/logs/$(2).time \
	  env LEVEL=$(1) BUILD=build/$(1) THREADS=$(THREADS) SDC=$$(SDC_$(1)) \
	  $(call stage_command,$(2)) $(call stage_script,$(1),$(2)) > build/$(1)/logs/$(2).log 2>&1 \
	  || { tail -20 build/$(1)/logs/$(2).log; exit 1; }
	@grep -h "^stage " build/$(1)/logs/$(2).log || true
endef

define level_rules
RTL_$(1) ?= $$(call rtl_files,$(1))
SDC_$(1) ?= $$(call flow_sdc,$(1))

build/$(1)/stamps/synth: FORCE
	@$$(STAMP) $$@ flow/lib/synth.tcl flow/lib/platform.tcl flow/$(1)/setup.tcl \
	  $(call design_json,$(1)) $$(RTL_$(1)) "PARAMS=$$(PARAMS_$(1))"

build/$(1)/synth.v: build/$(1)/stamps/synth
	@mkdir -p build/$(1)/logs
	@echo "$(1): synth"
	@/usr/bin/time -f "synth %e s %M KB" -o build/$(1)/logs/synth.time \
	  env LEVEL=$(1) OUT=build/$(1)/synth RTL_FILES="$$(RTL_$(1))" PARAMS="$$(PARAMS_$(1))" \
	  yosys -q -l build/$(1)/logs/synth.log -c flow/lib/synth.tcl > /dev/null \
	  || { tail -20 build/$(1)/logs/synth.log; exit 1; }
	@$(PYTHON) flow/cell_count.py build/$(1)/synth.v | tee build/$(1)/synth.cells

$(call openroad_stage,$(1),floorplan,2_floorplan.odb,build/$(1)/synth.v,flow/$(1)/floorplan.tcl)
$(call openroad_stage,$(1),pdn,3_pdn.odb,build/$(1)/2_floorplan.odb,flow/$(1)/pdn.tcl)
$(call openroad_stage,$(1),scan_swap,4_scan.odb,build/$(1)/3_pdn.odb,flow/lib/scan.tcl)
$(call openroad_stage,$(1),global_place,5_global_place.odb,build/$(1)/4_scan.odb,flow/lib/scan.tcl flow/$(1)/place.tcl)
$(call openroad_stage,$(1),resize,6_resize.odb,build/$(1)/5_global_place.odb,flow/$(1)/place.tcl)
$(call openroad_stage,$(1),detail_place,7_place.odb,build/$(1)/6_resize.odb,flow/$(1)/place.tcl)
endef

# The crossing FIFO depth is the partition's only parameter. The top's stages
# and views read the partition's abstract and its slow, typical and fast timing
# views, each written in a session of its own from the routed partition, so all
# four are prerequisites of every stage and view of the top, and in its stamps.
# To build the top on the views at hand, without the partition's back end,
# give make -o for each of the four.
PARAMS_dcu_channel ?= $(if $(FIFO_DEPTH),FIFO_DEPTH=$(FIFO_DEPTH))
BLOCK_VIEWS_dcu_top = build/dcu_channel/dcu_channel.lef $(foreach corner,ss tt ff,build/dcu_channel/dcu_channel.$(corner).lib)
$(eval $(call level_rules,dcu_channel))
$(eval $(call level_rules,dcu_top))

B = build/$(LEVEL)
synth: $(B)/synth.v
floorplan: $(B)/2_floorplan.odb
pdn: $(B)/3_pdn.odb
scan: $(B)/4_scan.odb
global_place: $(B)/5_global_place.odb
resize: $(B)/6_resize.odb
place: $(B)/7_place.odb

# clock tree, routing, GDS and hand-off views
include flow/backend.mk

# trial global route of the placed database
congestion:
	env LEVEL=$(LEVEL) BUILD=$(B) THREADS=$(THREADS) SDC=$(SDC_$(LEVEL)) \
	  openroad -no_init -no_splash -exit flow/lib/congestion.tcl 2>&1 | tee $(B)/logs/congestion.log \
	  | grep -E "GRT-0096|Total|^worst|^tns|overflow" || true

# placement picture for the run records
images:
	env LEVEL=$(LEVEL) DB=$(B)/7_place.odb SHAPES=$(B)/7_place.shapes \
	  openroad -no_init -no_splash -exit flow/lib/image.tcl > $(B)/logs/image.log 2>&1
	$${PYTHON_EXE:-$(PYTHON)} flow/layout_image.py $(B)/7_place.shapes runs/$(LEVEL)_place.png

# routed picture, metal layers of the level's own routing; the README's is
# make routed-image LEVEL=dcu_top IMAGE_WIDTH=480 ROUTED_IMAGE=runs/dcu_top_routed_small.png
IMAGE_WIDTH ?= 1200
ROUTED_IMAGE ?= runs/$(LEVEL)_routed.png
routed-image: $(B)/final.gds
	$${PYTHON_EXE:-$(PYTHON)} flow/gds_image.py $(B)/final.gds $(ROUTED_IMAGE) --width $(IMAGE_WIDTH) \
	  --layers $(if $(filter dcu_top,$(LEVEL)),M1$(comma)M2$(comma)M3$(comma)M4$(comma)M5$(comma)M6$(comma)M7,M1$(comma)M2$(comma)M3$(comma)M4$(comma)M5$(comma)M6)

# $(1) folder, $(2) step, $(3) command, $(4) "keep going" to let later steps
# run after a failure: the step's log and result go to the folder
define step
	@mkdir -p $(1)
	@echo "started $(2)"
	@start=$$(date +%s); \
	if ( $(3) ) > $(1)/$(2).log 2>&1; then result=pass; else result=FAIL; fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$$result $$seconds" > $(1)/$(2).status; \
	echo "$$result $(2): $$seconds s, $(1)/$(2).log"; \
	[ $$result = pass ] || { tail -15 $(1)/$(2).log; [ "$(4)" = "keep going" ]; }
endef

# $(1) folder, $(2) steps; a step without a result was not run, since one
# that it needs failed
define summary
	passed=0; failed=0; \
	for step in $(2); do \
	  result=FAIL; \
	  if [ -f $(1)/$$step.status ]; then read -r result seconds < $(1)/$$step.status; \
	  else echo "FAIL $$step: not run, since a step that it needs failed"; fi; \
	  if [ "$$result" = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

# CI: sign-off's quick groups, the FIFO and model tests, the order of make
# signoff's commands from an empty build folder, the ECO stage's chain of
# processes, the partition's flow
# with its checks, the early sign-off of both levels and the floorplan check,
# side by side, with logs and results in build/ci.
CI = build/ci
CI_JOBS ?= 8
CI_STEPS = ci-signoff-channel ci-signoff-top ci-fifo ci-model ci-make-order ci-eco-chain ci-global-place ci-flow ci-place \
  ci-early-channel ci-floorplan ci-early-top
.PHONY: $(CI_STEPS)

ci:
	@rm -rf $(CI)
	@mkdir -p $(CI)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j$(CI_JOBS) $(CI_STEPS) || true; \
	echo "ci: $$(( $$(date +%s) - start )) s, logs in $(CI)"; \
	$(call summary,$(CI),$(CI_STEPS))

# Mutants run at the top only. Its draw is taken over every module, the
# partition's included, since the bench tests the partition in place, and the
# partition's own draw took 7.0 minutes on top of the top's 9.6 (six cores each).
ci-signoff-channel:
	$(call step,$(CI),$@,signoff run signoff/dcu_channel.toml -j 6 --only lock$(comma)design$(comma)bench$(comma)coverage --out $(CI)/signoff-channel)

ci-signoff-top:
	$(call step,$(CI),$@,signoff run signoff/dcu_top.toml -j 6 --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants --out $(CI)/signoff-top)

ci-fifo:
	$(call step,$(CI),$@,$(PYTHON) tests/fifo/run_fifo_test.py --out $(CI)/fifo)

ci-model:
	$(call step,$(CI),$@,$(PYTHON) -m unittest discover -s tests/model)

ci-make-order:
	$(call step,$(CI),$@,$(PYTHON) tests/make_order/test_make_order.py)

ci-eco-chain:
	$(call step,$(CI),$@,$(PYTHON) tests/eco_chain/test_eco_chain.py)

# Global placement ignores the macro halos and detailed placement honours
# them, so the partition is taken on to detailed placement for the floorplan
# check and the early sign-off; the flow's own checks read global placement.
ci-global-place:
	$(call step,$(CI),$@,$(MAKE) --no-print-directory LEVEL=dcu_channel global_place)

ci-flow: ci-global-place
	$(call step,$(CI),$@,$(MAKE) --no-print-directory LEVEL=dcu_channel ci-check)

ci-place: ci-global-place
	$(call step,$(CI),$@,$(MAKE) --no-print-directory LEVEL=dcu_channel place)

ci-early-channel: ci-place
	$(call step,$(CI),$@,signoff run signoff/dcu_channel.toml -j 4 --early build/dcu_channel/7_place.odb --out $(CI)/early-channel)

ci-floorplan: ci-place
	$(call step,$(CI),$@,openroad -python -no_splash -exit scripts/check_floorplan.py dcu_channel build/dcu_channel/7_place.odb)

ci-early-top:
	$(call step,$(CI),$@,$(MAKE) --no-print-directory LEVEL=dcu_top synth && signoff run signoff/dcu_top.toml -j 4 --early build/dcu_top/synth.v --out $(CI)/early-top)

# Sign-off: every level built to GDS and its hand-off views, the sign-off
# command on each, then the project's own checks on what it extracted. The
# partition's whole run goes first, into its default folder, where the top's
# check of its levels reads it. The design is signed off when both runs say
# SIGNOFF PASS and every check passes.
SIGNOFF = build/signoff
# --record renews runs/signoff.csv, for a level's first whole run or after a
# change that moves its figures; the release bars take a run of their own
# (make release), which the sign-off command refuses to combine with --record
SIGNOFF_ARGS ?=
# a run passes on its last line alone: OPEN and PARTIAL exit 0 too
signoff_run = signoff run signoff/$(1).toml -j $(THREADS) $(SIGNOFF_ARGS) | tee $(OWN)/$(1).verdict; tail -n 1 $(OWN)/$(1).verdict | grep -q '^SIGNOFF PASS'
OWN = $(SIGNOFF)/own
ODB_PYTHON = openroad -python -no_splash -exit
CHANNEL_RUN = $(SIGNOFF)/dcu_channel
TOP_RUN = $(SIGNOFF)/dcu_top
CHANNEL_TIMED = --db build/dcu_channel/final.odb --parasitics dcu_channel=$(CHANNEL_RUN)/parasitics
FLAT_TIMED = --netlist dcu_top=$(TOP_RUN)/layout/final.v --netlist dcu_channel=$(CHANNEL_RUN)/layout/final.v \
  --parasitics dcu_top=$(TOP_RUN)/parasitics --parasitics dcu_channel=$(CHANNEL_RUN)/parasitics
level_views = --view SS=build/$(1)/$(1).ss.lib --view FF=build/$(1)/$(1).ff.lib
TIMING_CHECKS = insertion skew schedule port_skew clock_slew
SIGNOFF_STEPS_dcu_channel = run utilization hold_buffers slvt scan_shift scan_swap floorplan $(TIMING_CHECKS) views
SIGNOFF_STEPS_dcu_top = run utilization hold_buffers slvt scan_shift scan_swap floorplan xprop flat_timing grid_joins $(TIMING_CHECKS) views
SIGNOFF_STEPS = $(foreach level,dcu_channel dcu_top,$(addprefix signoff-$(level)-,$(SIGNOFF_STEPS_$(level))))
.PHONY: signoff release $(SIGNOFF_STEPS)

signoff:
	@rm -rf $(OWN)
	@mkdir -p $(OWN)
	@$(MAKE) --no-print-directory -k $(SIGNOFF_STEPS) || true; \
	$(call summary,$(OWN),$(SIGNOFF_STEPS))

# The release bars on a build that make signoff has recorded (the sign-off
# command writes the record and judges a release in runs of their own), each
# level in a folder of its own, so that the top still reads the partition's
# recorded run.
RELEASE = $(SIGNOFF)/release
release:
	@rm -rf $(RELEASE)
	@mkdir -p $(RELEASE)
	@for level in dcu_channel dcu_top; do \
	  signoff run signoff/$$level.toml -j $(THREADS) --release --out $(RELEASE)/$$level | tee $(RELEASE)/$$level.verdict; \
	done
	@tail -q -n 1 $(RELEASE)/dcu_channel.verdict $(RELEASE)/dcu_top.verdict | grep -c '^SIGNOFF PASS' | grep -qx 2

signoff-dcu_channel-run: build/dcu_channel/synth.v build/dcu_channel/final.odb build/dcu_channel/final.gds
	$(call step,$(OWN),$@,$(call signoff_run,dcu_channel),keep going)

signoff-dcu_top-run: signoff-dcu_channel-run build/dcu_top/synth.v build/dcu_top/final.odb build/dcu_top/final.gds \
  $(VIEWS_dcu_channel)
	$(call step,$(OWN),$@,$(call signoff_run,dcu_top),keep going)

$(foreach level,dcu_channel dcu_top,$(foreach check,$(filter-out run,$(SIGNOFF_STEPS_$(level))),\
  $(eval signoff-$(level)-$(check): signoff-$(level)-run)))

signoff-dcu_channel-utilization signoff-dcu_top-utilization \
signoff-dcu_channel-hold_buffers signoff-dcu_top-hold_buffers:
	$(call step,$(OWN),$@,$(ODB_PYTHON) scripts/checks/$(lastword $(subst -, ,$@)).py build/$(word 2,$(subst -, ,$@))/final.odb,keep going)

signoff-dcu_channel-slvt:
	$(call step,$(OWN),$@,$(ODB_PYTHON) scripts/checks/slvt.py build/dcu_channel/final.odb,keep going)

signoff-dcu_top-slvt:
	$(call step,$(OWN),$@,$(ODB_PYTHON) scripts/checks/slvt.py build/dcu_top/final.odb --block dcu_channel=build/dcu_channel/final.odb,keep going)

signoff-dcu_channel-scan_shift:
	$(call step,$(OWN),$@,$(PYTHON) scripts/checks/scan_shift.py --netlist $(CHANNEL_RUN)/layout/final.v,keep going)

signoff-dcu_top-scan_shift:
	$(call step,$(OWN),$@,$(PYTHON) scripts/checks/scan_shift.py --netlist $(CHANNEL_RUN)/layout/final.v $(TOP_RUN)/layout/final.v,keep going)

# The sign-off command's rtl check cannot pair the partition's merged registers
# once scan flops are in (signoff/pending), and passes on the database just
# before the swap, so this step shows that the swap changes nothing else.
signoff-dcu_channel-scan_swap signoff-dcu_top-scan_swap:
	$(call step,$(OWN),$@,$(ODB_PYTHON) scripts/checks/scan_swap.py build/$(word 2,$(subst -, ,$@))/3_pdn.odb build/$(word 2,$(subst -, ,$@))/4_scan.odb,keep going)

# the floorplan targets hold for the placed database, before the tree and repair
signoff-dcu_channel-floorplan signoff-dcu_top-floorplan:
	$(call step,$(OWN),$@,$(ODB_PYTHON) scripts/check_floorplan.py $(word 2,$(subst -, ,$@)) build/$(word 2,$(subst -, ,$@))/7_place.odb,keep going)

signoff-dcu_top-grid_joins:
	$(call step,$(OWN),$@,$(ODB_PYTHON) scripts/checks/grid_joins.py build/dcu_top/final.odb,keep going)

signoff-dcu_top-xprop:
	$(call step,$(OWN),$@,$(PYTHON) scripts/checks/xprop.py,keep going)

signoff-dcu_top-flat_timing:
	$(call step,$(OWN),$@,$(PYTHON) scripts/checks/flat_timing.py $(FLAT_TIMED),keep going)

# each level's timing views against the routed top timed flat: the
# partition's at its pins in each copy, the top's at its ports
signoff-dcu_channel-views: signoff-dcu_top-run
signoff-dcu_top-views: $(filter %.ss.lib %.ff.lib,$(VIEWS_dcu_top))
signoff-dcu_channel-views signoff-dcu_top-views:
	$(call step,$(OWN),$@,$(PYTHON) scripts/checks/views.py --level $(word 2,$(subst -, ,$@)) $(FLAT_TIMED) \
	  $(call level_views,$(word 2,$(subst -, ,$@))),keep going)

$(addprefix signoff-dcu_channel-,$(TIMING_CHECKS)):
	$(call step,$(OWN),$@,$(PYTHON) scripts/checks/$(lastword $(subst -, ,$@)).py $(CHANNEL_TIMED),keep going)

$(addprefix signoff-dcu_top-,$(TIMING_CHECKS)):
	$(call step,$(OWN),$@,$(PYTHON) scripts/checks/$(lastword $(subst -, ,$@)).py $(FLAT_TIMED),keep going)

ci-check: CHECK_DB ?= $(B)/5_global_place.odb
ci-check:
	env LEVEL=$(LEVEL) BUILD=$(B) THREADS=$(THREADS) SDC=$(SDC_$(LEVEL)) DB=$(CHECK_DB) \
	  openroad -no_init -no_splash -exit flow/lib/check.tcl

clean-level:
	rm -rf $(B)

-include flow/handoff.mk
