# ============================================================================
# flow.mk : synthesis through placement of fia_plane and fia
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
NUM_CORES ?= 8

OPENROAD := openroad -exit -no_init -threads $(NUM_CORES)

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS itself, so the
# whole list goes on make's command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# Each stage depends on a stamp holding the hashes of its inputs. The stamp
# is rewritten only when a hash changes, so a stage reruns on content and
# never on a date alone. The new stamp is first written under the shell's
# process number, so that two makes sharing a level's stamps (a sign-off of
# the partition beside the top's flow) do not move each other's file.
define content_stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $(filter-out FORCE,$^) > $$new; \
	    if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Stage template
# ----------------------------------------------------------------------------
# $(1) level, $(2) stage, $(3) script, $(4) inputs beside the script,
# $(5) scripts that follow in sessions of their own on the stage's database
define openroad_stage
build/$(1)/$(2).sha256: $(3) $(4) flow/scripts/common.tcl flow/$(1)/settings.tcl $(5) FORCE
	$$(content_stamp)

build/$(1)/$(2).odb: build/$(1)/$(2).sha256
	@mkdir -p build/$(1)/logs build/$(1)/reports
	LEVEL=$(1) FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	    $$(OPENROAD) -log build/$(1)/logs/$(2).log $(3)
	$(foreach script,$(5),LEVEL=$(1) FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	    $$(OPENROAD) -log build/$(1)/logs/$(2)_$(basename $(notdir $(script))).log $(script) &&) true
endef

# Modes and corners of the hold repair on global routes
ROUTED_HOLD_PASSES := func:FF shift:FF func:SS shift:SS

# Checks, modes and corners of the routed database's hold ECO
ECO_PASSES := hold:func:FF hold:shift:FF hold:func:TT hold:shift:TT setup:func:SS

# Checks, modes and corners of the repair on extracted wires, for a level
# that has one. The top's (flow/fia/eco.tcl) is left out unless asked for
# with TOP_ECO=flow/fia/eco.tcl: in its first run (top-eco-1) the detailed
# router stopped in its third pass with DRT-1231 on a pin that no repair
# had touched, and its result has not been signed off.
TOP_ECO ?=
ECO_REPAIR_PASSES := clock:func:TT setup:func:SS hold:func:FF hold:shift:FF hold:func:TT hold:shift:TT

# ----------------------------------------------------------------------------
# Clock tree, routing and GDS
# ----------------------------------------------------------------------------
# Repair on extracted wires and routes of the changed nets, from 8_fix_0 to
# 8_eco. $(1) level
define eco_repair_recipe
	step=0; for pass in $$(ECO_REPAIR_PASSES); do \
	    check=$$$${pass%%:*}; rest=$$$${pass#*:}; mode=$$$${rest%:*}; corner=$$$${rest#*:}; next=$$$$((step + 1)); \
	    LEVEL=$(1) FLOW_HOME=$(FLOW_HOME) INPUT=8_fix_$$$$step $$(OPENROAD) \
	        -log build/$(1)/logs/8_fix_$$$${check}_$$$${mode}_$$$${corner}_extract.log flow/scripts/eco_extract.tcl || exit 1; \
	    LEVEL=$(1) FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen CHECK=$$$$check MODE=$$$$mode CORNER=$$$$corner \
	        INPUT=8_fix_$$$$step OUTPUT=8_fix_$$$$next $$(OPENROAD) \
	        -log build/$(1)/logs/8_fix_$$$${check}_$$$${mode}_$$$$corner.log flow/scripts/eco_repair.tcl || exit 1; \
	    rm -f build/$(1)/8_fix_$$$$step.odb build/$(1)/8_fix_$$$$step.spef; step=$$$$next; \
	done; \
	LEVEL=$(1) FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen INPUT=8_fix_$$$$step OUTPUT=8_eco $$(OPENROAD) \
	    -log build/$(1)/logs/8_fix_route.log flow/scripts/eco_route.tcl || exit 1; \
	rm -f build/$(1)/8_fix_$$$$step.odb
endef

# $(1) level, $(2) flow SDC, $(3) LEFs and GDS of the macros, $(4) tree script,
# $(5) scripts after the gated trees' stage, $(6) scripts after global routing,
# $(7) the level's own detailed-routing script, if it has one,
# $(8) the level's settings for a repair on extracted wires after the hold
# ECO, if it has one, $(9) the routed database the hold ECO starts from,
# if not 8_route
define routed_stages
$(call openroad_stage,$(1),6_tree,$(4),build/$(1)/5_place.odb flow/$(1)/closure.tcl flow/scripts/clock_taps.tcl $(2))
$(call openroad_stage,$(1),6_cts,flow/scripts/cts.tcl,build/$(1)/6_tree.odb flow/$(1)/closure.tcl flow/scripts/clock_taps.tcl $(2),$(5))
$(call openroad_stage,$(1),6_hold,flow/scripts/hold_func.tcl,build/$(1)/6_cts.odb flow/$(1)/closure.tcl $(2))
$(call openroad_stage,$(1),6_hold_slow,flow/scripts/hold_func_slow.tcl,build/$(1)/6_hold.odb flow/$(1)/closure.tcl $(2))
$(call openroad_stage,$(1),6_shift,flow/scripts/hold_shift.tcl,build/$(1)/6_hold_slow.odb flow/$(1)/closure.tcl $(subst func,shift,$(2)))
$(call openroad_stage,$(1),6_shift_slow,flow/scripts/hold_shift_slow.tcl,build/$(1)/6_shift.odb flow/$(1)/closure.tcl $(subst func,shift,$(2)))
$(call openroad_stage,$(1),7_grt,flow/scripts/global_route.tcl,build/$(1)/6_shift_slow.odb flow/$(1)/closure.tcl $(2),$(6))
$(call openroad_stage,$(1),8_route,$(or $(7),flow/scripts/detail_route.tcl),build/$(1)/7_hold.odb flow/$(1)/closure.tcl $(7:%=flow/scripts/detail_route.tcl))
build/$(1)/7_hold.sha256: flow/scripts/hold_routed.tcl build/$(1)/7_grt.odb flow/$(1)/closure.tcl \
        $(2) $(subst func,shift,$(2)) flow/scripts/common.tcl flow/$(1)/settings.tcl FORCE
	$$(content_stamp)

# Hold repair on global-routing parasitics, a session for each mode and
# corner, each from the last one's database
build/$(1)/7_hold.odb: build/$(1)/7_hold.sha256
	@mkdir -p build/$(1)/logs build/$(1)/reports
	cp build/$(1)/7_grt.odb build/$(1)/7_hold_0.odb
	step=0; for pass in $$(ROUTED_HOLD_PASSES); do \
	    mode=$$$${pass%:*}; corner=$$$${pass#*:}; next=$$$$((step + 1)); \
	    LEVEL=$(1) FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen MODE=$$$$mode CORNER=$$$$corner \
	        INPUT=7_hold_$$$$step OUTPUT=7_hold_$$$$next $$(OPENROAD) \
	        -log build/$(1)/logs/7_hold_$$$${mode}_$$$$corner.log flow/scripts/hold_routed.tcl || exit 1; \
	    rm -f build/$(1)/7_hold_$$$$step.odb; step=$$$$next; \
	done; \
	mv build/$(1)/7_hold_$$$$step.odb $$@
build/$(1)/8_eco.sha256: flow/scripts/eco_hold.tcl flow/scripts/extract.tcl build/$(1)/$(or $(9),8_route).odb flow/$(1)/closure.tcl \
        $(2) $(subst func,shift,$(2)) flow/scripts/common.tcl flow/$(1)/settings.tcl \
        $(if $(8),$(8) flow/scripts/eco_extract.tcl flow/scripts/eco_repair.tcl flow/scripts/eco_route.tcl) FORCE
	$$(content_stamp)

# The last hold misses on extracted wires, by slower Vt on the flops that
# launch them, then a setup check at the slow corner. A level with settings
# for it then repairs design rules, setup and hold on extracted wires, one
# check, mode and corner a session, and routes the nets that changed.
build/$(1)/8_eco.odb: build/$(1)/8_eco.sha256
	@mkdir -p build/$(1)/logs build/$(1)/reports
	rm -f build/$(1)/reports/8_eco_swaps.txt
	for pass in $$(ECO_PASSES) apply:func:SS; do \
	    check=$$$${pass%%:*}; rest=$$$${pass#*:}; mode=$$$${rest%:*}; corner=$$$${rest#*:}; \
	    LEVEL=$(1) FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen CHECK=$$$$check MODE=$$$$mode CORNER=$$$$corner \
	        INPUT=$(or $(9),8_route) OUTPUT=$(if $(8),8_fix_0,8_eco) $$(OPENROAD) \
	        -log build/$(1)/logs/8_eco_$$$${check}_$$$${mode}_$$$$corner.log flow/scripts/eco_hold.tcl || exit 1; \
	done
$(if $(8),$(call eco_repair_recipe,$(1)))
$(call openroad_stage,$(1),9_final,flow/scripts/final.tcl,build/$(1)/8_eco.odb flow/$(1)/closure.tcl flow/scripts/extract.tcl)

build/$(1)/9_final.gds: build/$(1)/9_final.odb flow/scripts/gds.sh $(3)
	FLOW_HOME=$$(FLOW_HOME) flow/scripts/gds.sh $(1) $(3)
endef

# ----------------------------------------------------------------------------
# Placement gates
# ----------------------------------------------------------------------------
# A placed database counts only once its gates pass: legal cells and macros,
# every supply pin on VDD or VSS, a connected grid, and in each mode no SDC
# name that matches nothing and no unconstrained endpoint. A failed gate
# leaves the database for study but no .checked file, so make fails again.
# $(1) level, $(2) mode SDCs
define placement_gates
build/$(1)/5_place_checks.sha256: flow/scripts/check_place.tcl flow/scripts/check_constraints.tcl \
        build/$(1)/5_place.odb $(2) flow/scripts/common.tcl flow/$(1)/settings.tcl FORCE
	$$(content_stamp)

build/$(1)/5_place.checked: build/$(1)/5_place_checks.sha256
	rm -f $$@
	LEVEL=$(1) FLOW_HOME=$(FLOW_HOME) $$(OPENROAD) -log build/$(1)/logs/check_place.log \
	    flow/scripts/check_place.tcl
	for mode in func shift; do \
	    LEVEL=$(1) MODE=$$$$mode FLOW_HOME=$(FLOW_HOME) $$(OPENROAD) \
	        -log build/$(1)/logs/check_constraints_$$$$mode.log flow/scripts/check_constraints.tcl || exit 1; \
	done
	cp $$< $$@
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(1) level, $(2) RTL
define orfs_synthesis
build/$(1)/1_synth.sha256: $(2) flow/$(1)/config.mk FORCE
	$$(content_stamp)

build/$(1)/1_synth.v: build/$(1)/1_synth.sha256
	rm -rf build/$(1)/orfs
	$$(MAKE) --no-print-directory -C $$(FLOW_HOME) \
	    DESIGN_CONFIG=$$(CURDIR)/flow/$(1)/config.mk \
	    WORK_HOME=$$(CURDIR)/build/$(1)/orfs \
	    NUM_CORES=$$(NUM_CORES) DONT_USE_CELLS="$$(DONT_USE)" \
	    $$(CURDIR)/build/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v
	cp build/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $$@
	cp build/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt build/$(1)/1_synth.stat
endef

PLANE_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/plane/*.sv))
TOP_RTL   := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/sram/*.sv)) \
             $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/plane/*.sv))

$(eval $(call orfs_synthesis,fia_plane,$(PLANE_RTL)))
$(eval $(call orfs_synthesis,fia,$(TOP_RTL)))

# ----------------------------------------------------------------------------
# Plane partition
# ----------------------------------------------------------------------------
# The stages read the functional SDC alone. The shift SDC serves the
# reports and sign-off.
PLANE_SDC      := constraints/fia_plane.func.sdc
PLANE_MODE_SDC := constraints/fia_plane.func.sdc constraints/fia_plane.shift.sdc

$(eval $(call openroad_stage,fia_plane,2_floorplan,flow/scripts/floorplan_plane.tcl,build/fia_plane/1_synth.v $(PLANE_SDC)))
$(eval $(call openroad_stage,fia_plane,3_pdn,flow/scripts/pdn_plane.tcl,build/fia_plane/2_floorplan.odb))
$(eval $(call openroad_stage,fia_plane,4_scan,flow/scripts/scan.tcl,build/fia_plane/3_pdn.odb))
$(eval $(call openroad_stage,fia_plane,5_place,flow/scripts/place.tcl,build/fia_plane/4_scan.odb $(PLANE_SDC)))

$(eval $(call routed_stages,fia_plane,$(PLANE_SDC),,flow/scripts/cts_tree.tcl))

# Views for the top: LEF and one Liberty view a corner, each written in a
# session of its own. The top's flow and sign-off read the views of the
# routed partition. Views after global routing let a top start early; a top
# built on them failed sign-off's check of the partition's LEF.
# $(1) view name, $(2) stage, $(3) scripts after the model
define partition_views
build/fia_plane/$(1).sha256: flow/scripts/abstract.tcl flow/scripts/extract.tcl $(3) build/fia_plane/$(2).odb $(PLANE_SDC) FORCE
	$$(content_stamp)

build/fia_plane/$(1).ss.lib build/fia_plane/$(1).tt.lib build/fia_plane/$(1).ff.lib: build/fia_plane/$(1).lef ;

build/fia_plane/$(1).lef: build/fia_plane/$(1).sha256
	for corner in SS TT FF; do \
	    for script in flow/scripts/abstract.tcl $(3); do \
	        LEVEL=fia_plane CORNER=$$$$corner STAGE=$(2) VIEW=$(1) FLOW_HOME=$(FLOW_HOME) $$(OPENROAD) \
	            -log build/fia_plane/logs/$(1)_$$$${corner}_$$$$(basename $$$$script .tcl).log $$$$script || exit 1; \
	    done; \
	done
endef

$(eval $(call partition_views,fia_plane,9_final,flow/scripts/view_arcs.tcl))
$(eval $(call partition_views,fia_plane_grt,7_grt,))

$(eval $(call placement_gates,fia_plane,$(PLANE_MODE_SDC)))

.PHONY: synth-plane floorplan-plane pdn-plane scan-plane place-plane abstract-plane \
        cts-plane grt-plane route-plane final-plane gds-plane
synth-plane:     build/fia_plane/1_synth.v
floorplan-plane: build/fia_plane/2_floorplan.odb
pdn-plane:       build/fia_plane/3_pdn.odb
scan-plane:      build/fia_plane/4_scan.odb
place-plane:     build/fia_plane/5_place.checked
abstract-plane:  build/fia_plane/fia_plane.lef build/fia_plane/fia_plane_grt.lef
cts-plane:       build/fia_plane/6_cts.odb
grt-plane:       build/fia_plane/7_grt.odb
route-plane:     build/fia_plane/8_eco.odb
final-plane:     build/fia_plane/9_final.odb
gds-plane:       build/fia_plane/9_final.gds

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
TOP_SDC      := constraints/fia.func.sdc
TOP_MODE_SDC := constraints/fia.func.sdc constraints/fia.shift.sdc

$(eval $(call openroad_stage,fia,2_floorplan,flow/scripts/floorplan_top.tcl,build/fia/1_synth.v build/fia_plane/fia_plane.lef $(TOP_SDC)))
$(eval $(call openroad_stage,fia,3_pdn,flow/scripts/pdn_top.tcl,build/fia/2_floorplan.odb))
$(eval $(call openroad_stage,fia,4_scan,flow/scripts/scan.tcl,build/fia/3_pdn.odb))

# Placement removes a buffer between a port and a partition pin, so the
# port buffers go in after it, in a session of their own on the same
# database.
build/fia/5_place.sha256: flow/scripts/place.tcl flow/scripts/ports_top.tcl build/fia/4_scan.odb \
        build/fia_plane/fia_plane.ss.lib $(TOP_SDC) flow/scripts/common.tcl flow/fia/settings.tcl FORCE
	$(content_stamp)

build/fia/5_place.odb: build/fia/5_place.sha256
	@mkdir -p build/fia/logs build/fia/reports
	LEVEL=fia FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -log build/fia/logs/5_place.log flow/scripts/place.tcl
	LEVEL=fia FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -log build/fia/logs/5_place_ports.log flow/scripts/ports_top.tcl

$(eval $(call placement_gates,fia,$(TOP_MODE_SDC)))

TOP_MACROS := $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef \
              $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
              build/fia_plane/fia_plane.lef build/fia/fia_plane_merge.gds

# The partition's layout as the top's merge takes it: the kit's cells
# drawn once, from the kit, and its vias under names of its own
build/fia/fia_plane_merge.gds: build/fia_plane/9_final.gds flow/scripts/gds_macro.py
	$${PYTHON_EXE:-python3} flow/scripts/gds_macro.py $< $@ fia_plane

$(eval $(call routed_stages,fia,$(TOP_SDC) build/fia_plane/fia_plane.ss.lib build/fia_plane/fia_plane.ff.lib,$(TOP_MACROS),flow/scripts/cts_trunk.tcl,flow/scripts/cts_feeds.tcl,flow/scripts/global_route_repair.tcl,flow/fia/detail_route.tcl,$(TOP_ECO),8_speed))

# Faster Vt for the cells on the routed top's setup misses at the slow
# corner, on extracted wires, ahead of its hold ECO (eco_speed.tcl): a
# swap keeps every wire, where the repair that reroutes its nets detoured
# them (run top-eco-2).
build/fia/8_speed.sha256: flow/scripts/eco_speed.tcl flow/scripts/extract.tcl build/fia/8_route.odb flow/fia/closure.tcl \
        $(TOP_SDC) flow/scripts/common.tcl flow/fia/settings.tcl FORCE
	$(content_stamp)

build/fia/8_speed.odb: build/fia/8_speed.sha256
	@mkdir -p build/fia/logs build/fia/reports
	for check in speed apply; do \
	    LEVEL=fia FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen CHECK=$$check \
	        INPUT=8_route OUTPUT=8_speed $(OPENROAD) \
	        -log build/fia/logs/8_speed_$$check.log flow/scripts/eco_speed.tcl || exit 1; \
	done

# The top's gates run on request. They still fail on the SRAMs' pin tracks
# and on SerDes outputs that the partition's abstract leaves untimed.
.PHONY: synth-top floorplan-top pdn-top scan-top place-top check-place-top \
        cts-top grt-top route-top final-top gds-top
synth-top:       build/fia/1_synth.v
floorplan-top:   build/fia/2_floorplan.odb
pdn-top:         build/fia/3_pdn.odb
scan-top:        build/fia/4_scan.odb
place-top:       build/fia/5_place.odb
check-place-top: build/fia/5_place.checked
cts-top:         build/fia/6_cts.odb
grt-top:         build/fia/7_grt.odb
route-top:       build/fia/8_eco.odb
final-top:       build/fia/9_final.odb
gds-top:         build/fia/9_final.gds

# ----------------------------------------------------------------------------
# Timing after placement
# ----------------------------------------------------------------------------
# Both modes at the slow corner, with the mode SDCs as sign-off reads them
# $(1) level, $(2) target suffix
define placed_timing
.PHONY: report-$(2)
report-$(2): build/$(1)/5_place.odb
	for mode in func shift; do \
	    LEVEL=$(1) STAGE=5_place MODE=$$$$mode CORNER=SS FLOW_HOME=$$(FLOW_HOME) \
	        $$(OPENROAD) -log build/$(1)/logs/report_$$$$mode.log flow/scripts/report_timing.tcl || exit 1; \
	done
endef

$(eval $(call placed_timing,fia_plane,plane))
$(eval $(call placed_timing,fia,top))

# ----------------------------------------------------------------------------
# Top IR drop estimate and SRAM wires
# ----------------------------------------------------------------------------
# The static drop of the placed top, fed at its bump pins, and the wire
# lengths of the resequencing SRAMs' nets
.PHONY: ir-top report-banks-top
ir-top: build/fia/5_place.odb
	LEVEL=fia FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -log build/fia/logs/ir_estimate.log flow/scripts/ir_top.tcl

report-banks-top: build/fia/5_place.odb
	LEVEL=fia FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -log build/fia/logs/report_banks.log flow/scripts/report_banks.tcl

# ----------------------------------------------------------------------------
# Wire figures fitted to extraction
# ----------------------------------------------------------------------------
# Sign-off's extraction of the routed partition against its wires' lengths
# a layer and against the global-routing estimate of the same netlist
# (fit_rc.py, run fit-rc-1). The SPEF is written beside the database.
.PHONY: fit-rc-plane
fit-rc-plane: build/fia_plane/8_route.odb build/fia_plane/7_hold.odb
	LEVEL=fia_plane FLOW_HOME=$(FLOW_HOME) INPUT=8_route $(OPENROAD) \
	    -log build/fia_plane/logs/fit_rc_extract.log flow/scripts/eco_extract.tcl
	LEVEL=fia_plane FLOW_HOME=$(FLOW_HOME) OUT=build/fia_plane/fit_rc $(OPENROAD) \
	    -log build/fia_plane/logs/fit_rc_estimate.log flow/scripts/fit_rc_estimate.tcl
	ODB=build/fia_plane/8_route.odb SPEF=build/fia_plane/8_route.spef OUT=build/fia_plane/fit_rc \
	    ESTIMATE=build/fia_plane/fit_rc/7_hold_estimate.spef \
	    openroad -python -exit flow/scripts/fit_rc.py

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------
.PHONY: check-floorplan
check-floorplan: build/fia_plane/5_place.odb build/fia/5_place.odb
	LEVEL=fia_plane FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init scripts/check_floorplan.tcl
	LEVEL=fia FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init scripts/check_floorplan.tcl
