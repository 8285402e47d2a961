.PHONY: cts schedule repair grt route eco final gds views backend

ASAP7 = $(FLOW_HOME)/platforms/asap7
KIT_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach tag,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
KIT_GDS = $(foreach tag,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
MACRO_LEFS_dcu_channel = $(ASAP7)/lef/fakeregfile_128x64.lef $(ASAP7)/lef/fakeram_256x64.lef
MACRO_LEFS_dcu_top = $(ASAP7)/lef/fakeram_256x128.lef $(MACRO_LEFS_dcu_channel) build/dcu_channel/dcu_channel.lef
BLOCK_GDS_dcu_top = build/dcu_channel/final.gds

# the SRAM macros have no layout in the kit and stay empty cells in the GDS
EMPTY_CELLS = fake.*

# one view a process: $(1) level, $(2) view, $(3) corner
view_command = /usr/bin/time -f "view_$(2)$(3) %e s %M KB" -o build/$(1)/logs/view_$(2)$(3).time \
  env LEVEL=$(1) BUILD=build/$(1) THREADS=$(THREADS) SDC=$(SDC_$(1)) VIEW=$(2) CORNER=$(3) \
  openroad -no_init -no_splash -exit flow/lib/views.tcl > build/$(1)/logs/view_$(2)$(3).log 2>&1 \
  || { tail -20 build/$(1)/logs/view_$(2)$(3).log; exit 1; }

# One view a process, after the views of the blocks it holds; a timing view's
# arcs are measured and folded in by a second process, after the first.
# $(1) level, $(2) view, $(3) corner, $(4) outputs, $(5) extra inputs
define view_rule
build/$(1)/stamps/view_$(2)$(3): build/$(1)/final.odb $$(BLOCK_VIEWS_$(1)) $(5) FORCE
	@$$(STAMP) $$@ build/$(1)/final.odb $$(BLOCK_VIEWS_$(1)) $(5) flow/lib/flow.tcl flow/lib/platform.tcl flow/lib/backend.tcl \
	  flow/lib/views.tcl flow/lib/view_arcs.tcl flow/lib/view_arcs.py flow/$(1)/setup.tcl flow/$(1)/clock.tcl $$(wildcard constraints/$(1).*sdc)

$(firstword $(4)): build/$(1)/stamps/view_$(2)$(3)
	@mkdir -p build/$(1)/logs
	@echo "$(1): view $(2) $(3)"
	@$$(call view_command,$(1),$(2),$(3))
	$(if $(filter liberty,$(2)),@$$(call view_command,$(1),arcs,$(3)))

$(wordlist 2,$(words $(4)),$(4)): $(firstword $(4)) ;
endef


define backend_rules
BACKEND_INPUTS_$(1) = flow/lib/backend.tcl flow/$(1)/clock.tcl $$(wildcard flow/$(1)/clock_procs.tcl)
REPAIR_INPUTS_$(1) = $$(BACKEND_INPUTS_$(1)) flow/$(1)/place.tcl flow/$(1)/eco.tcl

$(call openroad_stage,$(1),cts,8_cts.odb,build/$(1)/7_place.odb,$$(BACKEND_INPUTS_$(1)))
$(call openroad_stage,$(1),schedule,8_schedule.odb,build/$(1)/8_cts.odb,$$(BACKEND_INPUTS_$(1)))
$(call openroad_stage,$(1),repair,9_repair.odb,build/$(1)/8_schedule.odb,$$(REPAIR_INPUTS_$(1)))
$(call openroad_stage,$(1),grt,10_grt.odb,build/$(1)/9_repair.odb,$$(REPAIR_INPUTS_$(1)))
$(call openroad_stage,$(1),route,11_route.odb,build/$(1)/10_grt.odb,$$(BACKEND_INPUTS_$(1)))
$(call openroad_stage,$(1),eco,12_eco.odb,build/$(1)/11_route.odb,$$(REPAIR_INPUTS_$(1)) flow/lib/extract.tcl flow/lib/eco_driver.py $$(wildcard flow/$(1)/eco_clock.tcl flow/$(1)/eco_flavours.tcl))
$(call openroad_stage,$(1),final,final.odb,build/$(1)/12_eco.odb,$$(BACKEND_INPUTS_$(1)))
build/$(1)/final.def build/$(1)/final.v: build/$(1)/final.odb ;

build/$(1)/stamps/gds: build/$(1)/final.def $$(BLOCK_GDS_$(1)) FORCE
	@$$(STAMP) $$@ build/$(1)/final.def $$(BLOCK_GDS_$(1)) flow/lib/stream.py $$(KIT_LEFS) $$(MACRO_LEFS_$(1))

build/$(1)/final.gds: build/$(1)/stamps/gds
	@mkdir -p build/$(1)/logs
	@echo "$(1): gds"
	@/usr/bin/time -f "gds %e s %M KB" -o build/$(1)/logs/gds.time \
	  $$$${PYTHON_EXE:-$(PYTHON)} flow/lib/stream.py --def build/$(1)/final.def --top $(1) \
	  --technology $(ASAP7)/KLayout/asap7.lyt --lef $$(KIT_LEFS) $$(MACRO_LEFS_$(1)) \
	  --gds $$(KIT_GDS) $$(BLOCK_GDS_$(1)) --allow-empty '$(EMPTY_CELLS)' --out build/$(1)/final.gds.part \
	  > build/$(1)/logs/gds.log 2>&1 || { tail -20 build/$(1)/logs/gds.log; exit 1; }
	@mv build/$(1)/final.gds.part build/$(1)/final.gds

$(call view_rule,$(1),lef,,build/$(1)/$(1).lef)
$(call view_rule,$(1),netlist,,build/$(1)/$(1).v)
$(call view_rule,$(1),spef,,build/$(1)/$(1).ss.spef build/$(1)/$(1).tt.spef build/$(1)/$(1).ff.spef,flow/$(1)/eco.tcl)
$(call view_rule,$(1),liberty,ss,build/$(1)/$(1).ss.lib,build/$(1)/$(1).ss.spef)
$(call view_rule,$(1),liberty,tt,build/$(1)/$(1).tt.lib,build/$(1)/$(1).tt.spef)
$(call view_rule,$(1),liberty,ff,build/$(1)/$(1).ff.lib,build/$(1)/$(1).ff.spef)
VIEWS_$(1) = $(foreach kind,lef v ss.spef tt.spef ff.spef ss.lib tt.lib ff.lib,build/$(1)/$(1).$(kind))
endef

$(eval $(call backend_rules,dcu_channel))
$(eval $(call backend_rules,dcu_top))

cts: $(B)/8_cts.odb
schedule: $(B)/8_schedule.odb
repair: $(B)/9_repair.odb
grt: $(B)/10_grt.odb
route: $(B)/11_route.odb
eco: $(B)/12_eco.odb
final: $(B)/final.odb
gds: $(B)/final.gds
views: $(VIEWS_$(LEVEL))
backend: gds views
