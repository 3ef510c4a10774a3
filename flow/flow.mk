# Physical flow

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
CLOCK_PERIOD_PS := 943
RTL_FILES ?= $(wildcard rtl/*.v)
# The partition rebuilds only when its own sources change
SLICE_RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/ils_slice.json"))["files"]))')
SLICE_DIR ?= build/ils_slice
TOP_DIR ?= build/lajes_ils
OPENROAD := openroad -no_init -exit
PICTURE := $(PYTHON) flow/layout_image.py
export FLOW_HOME PLATFORM_DIR THREADS
export FLOW_DIR := flow

# Keep the full log and show the flow's own lines, warnings and errors
# Each stage exits non-zero on an unconstrained endpoint, an SDC name that matches
# nothing, an illegal macro or an unconnected supply pin.
define logged
	@mkdir -p $(dir $(2))
	@echo "== $(2)"
	@set -o pipefail; $(1) 2>&1 | tee $(2) | { grep -v -E '^\[INFO (ODB|PPL-0070|GPL-0[01]|DPL-00)|^ +[0-9]+ \|' || true; } || \
	  { $(if $(3),tail -n 20 $(3);) echo "FAILED, see $(2)"; exit 1; }
endef

slice_env := DESIGN=ils_slice LEVEL_DIR=$(SLICE_DIR) SETTINGS=flow/ils_slice.settings.tcl
top_env := DESIGN=lajes_ils LEVEL_DIR=$(TOP_DIR) SETTINGS=flow/lajes_ils.settings.tcl \
  BLOCK_LEFS=$(SLICE_DIR)/ils_slice.lef BLOCK_LIBS=$(SLICE_DIR)/ils_slice.slow.lib \
  BLOCK_LIBS_TT=$(SLICE_DIR)/ils_slice.typical.lib BLOCK_LIBS_FF=$(SLICE_DIR)/ils_slice.fast.lib

.PHONY: slice-synth slice-scan slice-floorplan slice-pdn slice-place slice-stitch slice-cts slice-global-route \
  slice-route slice-eco slice-final slice-scan-sim slice-views \
  slice-abstract slice-check top-scan-sim \
  top-synth top-scan top-floorplan top-pdn top-place top-stitch top-cts top-global-route top-route top-eco top-final \
  top-eco-resume top-drc-repair top-eco-close \
  top-check flow-ci

slice-synth: $(SLICE_DIR)/synth.v
slice-scan: $(SLICE_DIR)/scan.odb
slice-floorplan: $(SLICE_DIR)/floorplan.odb
slice-pdn: $(SLICE_DIR)/pdn.odb
slice-place: $(SLICE_DIR)/place.odb $(SLICE_DIR)/place.png
slice-stitch: $(SLICE_DIR)/stitch.odb
slice-cts: $(SLICE_DIR)/cts.odb
slice-global-route: $(SLICE_DIR)/global_route.odb
slice-route: $(SLICE_DIR)/route_repair.odb
slice-eco: $(SLICE_DIR)/eco.odb
slice-final: $(SLICE_DIR)/final.odb $(SLICE_DIR)/final.gds $(SLICE_DIR)/final.png
slice-abstract: $(SLICE_DIR)/ils_slice.lef $(SLICE_DIR)/ils_slice.slow.lib $(SLICE_DIR)/ils_slice.typical.lib \
  $(SLICE_DIR)/ils_slice.fast.lib
top-synth: $(TOP_DIR)/synth.v
top-scan: $(TOP_DIR)/scan.odb
top-floorplan: $(TOP_DIR)/floorplan.odb
top-pdn: $(TOP_DIR)/pdn.odb
top-place: $(TOP_DIR)/place.odb $(TOP_DIR)/place.png

# The flow that CI runs: the partition through placement and its floorplan check
flow-ci: slice-place slice-check

# Synthesis
# The top reads the partition as a black box, since the partition is hardened.
$(SLICE_DIR)/synth.v: $(SLICE_RTL_FILES) rtl/ils_config.vh flow/synth.tcl
	$(call logged,$(slice_env) BLACKBOXES= RTL_INCLUDE=rtl RTL_FILES="$(SLICE_RTL_FILES)" \
	  CLOCK_PERIOD=$(CLOCK_PERIOD_PS) yosys -q -l $(SLICE_DIR)/logs/yosys.log -c flow/synth.tcl,$(SLICE_DIR)/logs/synth.log,$(SLICE_DIR)/logs/yosys.log)
$(TOP_DIR)/synth.v: $(RTL_FILES) rtl/ils_config.vh flow/synth.tcl
	$(call logged,$(top_env) BLACKBOXES=ils_slice RTL_INCLUDE=rtl RTL_FILES="$(RTL_FILES)" \
	  CLOCK_PERIOD=$(CLOCK_PERIOD_PS) yosys -q -l $(TOP_DIR)/logs/yosys.log -c flow/synth.tcl,$(TOP_DIR)/logs/synth.log,$(TOP_DIR)/logs/yosys.log)

# Scan swap, then both modes' constraints on the scan netlist
$(SLICE_DIR)/scan.odb: $(SLICE_DIR)/synth.v flow/scan_swap.tcl flow/platform.tcl constraints/ils_slice.func.sdc constraints/ils_slice.shift.sdc
	$(call logged,$(slice_env) $(OPENROAD) flow/scan_swap.tcl,$(SLICE_DIR)/logs/scan.log)
	$(call logged,$(slice_env) SDC=constraints/ils_slice.func.sdc $(OPENROAD) flow/check_sdc.tcl,$(SLICE_DIR)/logs/sdc_func.log)
	$(call logged,$(slice_env) SDC=constraints/ils_slice.shift.sdc $(OPENROAD) flow/check_sdc.tcl,$(SLICE_DIR)/logs/sdc_shift.log)
$(TOP_DIR)/scan.odb: $(TOP_DIR)/synth.v $(SLICE_DIR)/ils_slice.lef $(SLICE_DIR)/ils_slice.slow.lib flow/scan_swap.tcl flow/platform.tcl constraints/lajes_ils.func.sdc constraints/lajes_ils.shift.sdc
	$(call logged,$(top_env) $(OPENROAD) flow/scan_swap.tcl,$(TOP_DIR)/logs/scan.log)
	$(call logged,$(top_env) SDC=constraints/lajes_ils.func.sdc $(OPENROAD) flow/check_sdc.tcl,$(TOP_DIR)/logs/sdc_func.log)
	$(call logged,$(top_env) SDC=constraints/lajes_ils.shift.sdc $(OPENROAD) flow/check_sdc.tcl,$(TOP_DIR)/logs/sdc_shift.log)

# Floorplan and power grid
$(SLICE_DIR)/floorplan.odb: $(SLICE_DIR)/scan.odb flow/floorplan_slice.tcl flow/ils_slice.settings.tcl
	$(call logged,$(slice_env) $(OPENROAD) flow/floorplan_slice.tcl,$(SLICE_DIR)/logs/floorplan.log)
$(SLICE_DIR)/pdn.odb: $(SLICE_DIR)/floorplan.odb flow/pdn_slice.tcl
	$(call logged,$(slice_env) $(OPENROAD) flow/pdn_slice.tcl,$(SLICE_DIR)/logs/pdn.log)
$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/scan.odb flow/floorplan_top.tcl flow/lajes_ils.settings.tcl
	$(call logged,$(top_env) $(OPENROAD) flow/floorplan_top.tcl,$(TOP_DIR)/logs/floorplan.log)
$(TOP_DIR)/pdn.odb: $(TOP_DIR)/floorplan.odb flow/pdn_top.tcl
	$(call logged,$(top_env) $(OPENROAD) flow/pdn_top.tcl,$(TOP_DIR)/logs/pdn.log)

# Placement and its picture
$(SLICE_DIR)/place.odb: $(SLICE_DIR)/pdn.odb flow/place.tcl
	$(call logged,$(slice_env) $(OPENROAD) flow/place.tcl,$(SLICE_DIR)/logs/place.log)
$(TOP_DIR)/place.odb: $(TOP_DIR)/pdn.odb flow/place.tcl
	$(call logged,$(top_env) $(OPENROAD) flow/place.tcl,$(TOP_DIR)/logs/place.log)
%/place.png: %/place.odb flow/layout_image.py
	$(PICTURE) $*/place.shapes $@

# Scan stitching by location
$(SLICE_DIR)/stitch.odb: $(SLICE_DIR)/place.odb flow/stitch_scan.tcl flow/ils_slice.settings.tcl
	$(call logged,$(slice_env) $(OPENROAD) flow/stitch_scan.tcl,$(SLICE_DIR)/logs/stitch.log)

# Clock tree, then setup and hold repair at the slow and fast corners
$(SLICE_DIR)/cts.odb: $(SLICE_DIR)/stitch.odb flow/cts.tcl flow/clock_tree_slice.tcl flow/ils_slice.settings.tcl flow/platform.tcl
	$(call logged,$(slice_env) $(OPENROAD) flow/cts.tcl,$(SLICE_DIR)/logs/cts.log)

# Global route with repair on its wires, then detailed route, fill and the final views
$(SLICE_DIR)/global_route.odb: $(SLICE_DIR)/cts.odb flow/global_route.tcl
	$(call logged,$(slice_env) $(OPENROAD) flow/global_route.tcl,$(SLICE_DIR)/logs/global_route.log)
$(SLICE_DIR)/route.odb: $(SLICE_DIR)/global_route.odb flow/detail_route.tcl
	$(call logged,$(slice_env) $(OPENROAD) flow/detail_route.tcl,$(SLICE_DIR)/logs/route.log)
$(SLICE_DIR)/route_repair.odb: $(SLICE_DIR)/route.odb flow/route_repair.tcl flow/repair_procs.tcl
	$(call logged,$(slice_env) $(OPENROAD) flow/route_repair.tcl,$(SLICE_DIR)/logs/route_repair.log)
$(SLICE_DIR)/eco.odb: $(SLICE_DIR)/route_repair.odb flow/eco.tcl flow/eco_swaps.tcl flow/repair_procs.tcl
	$(call logged,$(slice_env) $(OPENROAD) flow/eco.tcl,$(SLICE_DIR)/logs/eco.log)
$(SLICE_DIR)/final.odb $(SLICE_DIR)/final.def $(SLICE_DIR)/final.v &: $(SLICE_DIR)/eco.odb flow/finish.tcl
	$(call logged,$(slice_env) $(OPENROAD) flow/finish.tcl,$(SLICE_DIR)/logs/finish.log)
%/final.png: %/final.odb flow/layout_image.py
	$(PICTURE) $*/final.shapes $@

# Stream the GDS with KLayout, merging the kit's cell layouts
# The kit's SRAMs have no layout, so their cells stay empty.
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(foreach macro,fakeram7_64x28 fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
KIT_GDS := $(foreach tag,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
PYTHON_EXE ?= $(PYTHON)
define stream_gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(1)/klayout.lyt --lef-files $(KIT_LEFS) $(3) --reference-dir $(1)
	$(call logged,GDS_ALLOW_EMPTY='fakeram.*|fakeregfile.*' klayout -zz -rd design_name=$(2) -rd in_def=$(1)/final.def \
	  -rd in_files="$(KIT_GDS) $(4)" -rd seal_file= -rd out_file=$(1)/final.gds -rd tech_file=$(1)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py,$(1)/logs/gds.log)
endef
$(SLICE_DIR)/final.gds: $(SLICE_DIR)/final.def
	$(call stream_gds,$(SLICE_DIR),ils_slice)

# The top's stages after placement, on the partition's views
$(TOP_DIR)/stitch.odb: $(TOP_DIR)/place.odb flow/stitch_scan.tcl flow/lajes_ils.settings.tcl
	$(call logged,$(top_env) $(OPENROAD) flow/stitch_scan.tcl,$(TOP_DIR)/logs/stitch.log)
$(TOP_DIR)/cts.odb: $(TOP_DIR)/stitch.odb flow/cts.tcl flow/htree_top.tcl flow/platform.tcl
	$(call logged,$(top_env) $(OPENROAD) flow/cts.tcl,$(TOP_DIR)/logs/cts.log)
$(TOP_DIR)/global_route.odb: $(TOP_DIR)/cts.odb flow/global_route.tcl
	$(call logged,$(top_env) $(OPENROAD) flow/global_route.tcl,$(TOP_DIR)/logs/global_route.log)
$(TOP_DIR)/route.odb: $(TOP_DIR)/global_route.odb flow/detail_route.tcl
	$(call logged,$(top_env) $(OPENROAD) flow/detail_route.tcl,$(TOP_DIR)/logs/route.log)
# One ECO stage on the routed database, routing only the nets that it changes
$(TOP_DIR)/eco.odb: $(TOP_DIR)/route.odb flow/eco.tcl flow/eco_swaps.tcl flow/repair_procs.tcl flow/eco_legal_steps.tcl
	$(call logged,$(top_env) ECO_SOURCE=route $(OPENROAD) flow/eco.tcl,$(TOP_DIR)/logs/eco.log)
# Take the top's ECO up again at its swaps, on its saved route and SPEF
top-eco-resume:
	$(call logged,$(top_env) $(OPENROAD) flow/eco_resume.tcl,$(TOP_DIR)/logs/eco_resume.log)
# The router's last markers, where the ECO's route leaves any, on their nets and neighbours
$(TOP_DIR)/drc_repair.odb: $(TOP_DIR)/eco.odb flow/drc_repair.tcl flow/repair_procs.tcl
	$(call logged,$(top_env) $(OPENROAD) flow/drc_repair.tcl,$(TOP_DIR)/logs/drc_repair.log)
# The closing ECO: hold buffers off setup paths, slew, and a route of the changed nets and
# of those at the ECO route's markers
$(TOP_DIR)/eco_close.odb: $(TOP_DIR)/eco.odb flow/eco_close.tcl flow/repair_procs.tcl
	$(call logged,$(top_env) $(OPENROAD) flow/eco_close.tcl,$(TOP_DIR)/logs/eco_close.log)
# Its second round, on the first round's routed and extracted result: the first round
# times its changed nets on estimates, which the route can miss by tens of ps
$(TOP_DIR)/eco_close2.odb: $(TOP_DIR)/eco_close.odb flow/eco_close.tcl flow/repair_procs.tcl
	$(call logged,$(top_env) CLOSE_SOURCE=eco_close CLOSE_TAG=eco_close2 $(OPENROAD) flow/eco_close.tcl,$(TOP_DIR)/logs/eco_close2.log)
# TOP_FINISH_SOURCE=eco finishes the top on its ECO stage, drc_repair on the repair of its
# markers alone, eco_close on the closing ECO's first round
TOP_FINISH_SOURCE ?= eco_close2
$(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.v &: $(TOP_DIR)/$(TOP_FINISH_SOURCE).odb flow/finish.tcl
	$(call logged,$(top_env) FINISH_SOURCE=$(TOP_FINISH_SOURCE) $(OPENROAD) flow/finish.tcl,$(TOP_DIR)/logs/finish.log)
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(SLICE_DIR)/final.gds
	$(call stream_gds,$(TOP_DIR),lajes_ils,$(SLICE_DIR)/ils_slice.lef,$(SLICE_DIR)/final.gds)
top-stitch: $(TOP_DIR)/stitch.odb
top-cts: $(TOP_DIR)/cts.odb
top-global-route: $(TOP_DIR)/global_route.odb
top-route: $(TOP_DIR)/route.odb
top-eco: $(TOP_DIR)/eco.odb
top-drc-repair: $(TOP_DIR)/drc_repair.odb
top-eco-close: $(TOP_DIR)/eco_close2.odb
top-final: $(TOP_DIR)/final.odb $(TOP_DIR)/final.gds $(TOP_DIR)/final.png

# Scan shift through every chain, and once through a cut chain, which must fail
SCAN_NETLIST ?= $(SLICE_DIR)/final.v
slice-scan-sim: $(SCAN_NETLIST)
	$(PYTHON) tests/scan/run_scan.py --netlist $(SCAN_NETLIST) --chains $(SLICE_DIR)/scan_chains.txt \
	  --work $(SLICE_DIR)/scan_sim
	$(PYTHON) tests/scan/run_scan.py --broken --netlist $(SCAN_NETLIST) --chains $(SLICE_DIR)/scan_chains.txt \
	  --work $(SLICE_DIR)/scan_sim_broken

# Scan shift through the top's own chains, with the partition's netlist linked in
top-scan-sim:
	cat $(TOP_DIR)/final.v $(SLICE_DIR)/final.v > $(TOP_DIR)/scan_sim_netlist.v
	$(PYTHON) tests/scan/run_scan.py --netlist $(TOP_DIR)/scan_sim_netlist.v --chains $(TOP_DIR)/scan_chains.txt \
	  --top lajes_ils --work $(TOP_DIR)/scan_sim

# Partition abstract, one corner a session
# The views come from the routed database once it exists, and from placement before,
# so that the top can start early; make slice-views builds the routed ones.
ABSTRACT_DB ?= $(if $(wildcard $(SLICE_DIR)/final.odb),$(SLICE_DIR)/final.odb,$(SLICE_DIR)/place.odb)
abstract_env := $(slice_env) ABSTRACT_DB=$(ABSTRACT_DB)
$(SLICE_DIR)/ils_slice.lef $(SLICE_DIR)/ils_slice.slow.lib &: $(ABSTRACT_DB) flow/abstract.tcl
	$(call logged,$(abstract_env) CORNER=SS $(OPENROAD) flow/abstract.tcl,$(SLICE_DIR)/logs/abstract_slow.log)
$(SLICE_DIR)/ils_slice.typical.lib: $(ABSTRACT_DB) flow/abstract.tcl
	$(call logged,$(abstract_env) CORNER=TT $(OPENROAD) flow/abstract.tcl,$(SLICE_DIR)/logs/abstract_typical.log)
$(SLICE_DIR)/ils_slice.fast.lib: $(ABSTRACT_DB) flow/abstract.tcl
	$(call logged,$(abstract_env) CORNER=FF $(OPENROAD) flow/abstract.tcl,$(SLICE_DIR)/logs/abstract_fast.log)
slice-views: $(SLICE_DIR)/final.odb
	$(MAKE) --no-print-directory slice-abstract ABSTRACT_DB=$(SLICE_DIR)/final.odb

# Floorplan and scan check
slice-check: $(SLICE_DIR)/place.odb
	$(call logged,LEVEL=ils_slice DB=$(SLICE_DIR)/place.odb SETTINGS=flow/ils_slice.settings.tcl \
	  $(OPENROAD) scripts/check_floorplan.tcl,$(SLICE_DIR)/logs/check_floorplan.log)
top-check: $(TOP_DIR)/place.odb
	$(call logged,LEVEL=lajes_ils DB=$(TOP_DIR)/place.odb SETTINGS=flow/lajes_ils.settings.tcl \
	  $(top_env) $(OPENROAD) scripts/check_floorplan.tcl,$(TOP_DIR)/logs/check_floorplan.log)
