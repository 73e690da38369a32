# Hand-off views

VIEWS_ROOT := build/views
VIEWS_THREADS ?= 4
VIEWS_SDC := constraints/ftrk.sdc

# Revision A, from the flow
VIEWS_A_DIR ?= $(VIEWS_ROOT)/a
VIEWS_A_ODB ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_A_GDS ?= $(FLOW_RESULTS)/6_final.gds
VIEWS_A_PINS := flow/pin_order.cfg

# Revision B, from the ECO on routed A
REVB_RESULTS ?= build/revb/results/ihp-sg13g2/ftrk/base
VIEWS_B_DIR ?= $(VIEWS_ROOT)/b
VIEWS_B_ODB ?= $(REVB_RESULTS)/6_final.odb
VIEWS_B_GDS ?= $(REVB_RESULTS)/6_final.gds
VIEWS_B_PINS := flow/pin_order_revb.cfg

# Steppings A1 and B1, from the metal-only ECO on routed A and B
A1_RESULTS ?= build/a1/flow/results/ihp-sg13g2/ftrk/base
B1_RESULTS ?= build/b1/flow/results/ihp-sg13g2/ftrk/base
VIEWS_A1_DIR ?= $(VIEWS_ROOT)/a1
VIEWS_A1_ODB ?= $(A1_RESULTS)/6_final.odb
VIEWS_A1_GDS ?= $(A1_RESULTS)/6_final.gds
VIEWS_B1_DIR ?= $(VIEWS_ROOT)/b1
VIEWS_B1_ODB ?= $(B1_RESULTS)/6_final.odb
VIEWS_B1_GDS ?= $(B1_RESULTS)/6_final.gds

VIEWS_FILES := ftrk.gds ftrk.lef ftrk.v ftrk_pin_order.cfg ftrk_func.sdc ftrk_shift.sdc \
  ftrk_slow.spef ftrk_typ.spef ftrk_fast.spef \
  ftrk_slow_1p08V_125C.lib ftrk_typ_1p20V_25C.lib ftrk_fast_1p32V_m40C.lib

.PHONY: views views-a views-b views-a1 views-b1 idle-power idle-power-a idle-power-b idle-power-a1 idle-power-b1

# Write the views of one revision
# Arguments: revision, folder, database, GDS, pin order. Each corner has a
# session of its own, and the constraints are written from the slow one.
define write_views
	@for file in $(3) $(4) $(5); do \
	  [ -s $$file ] || { echo "views: revision $(1) has no $$file"; exit 1; }; \
	done
	rm -rf $(2)
	mkdir -p $(2)
	@for corner in slow typ fast; do \
	  echo "views: revision $(1), $$corner corner"; \
	  VIEWS_REVISION=$(1) VIEWS_CORNER=$$corner VIEWS_ODB=$(3) VIEWS_DIR=$(2) VIEWS_SDC=$(VIEWS_SDC) \
	    openroad -exit -no_splash -threads $(VIEWS_THREADS) scripts/write_views.tcl \
	    >$(2)/views_$$corner.log 2>&1 \
	    || { echo "views: $$corner corner failed, see $(2)/views_$$corner.log"; exit 1; }; \
	done
	@for mode in func shift; do \
	  echo "views: revision $(1), $$mode constraints"; \
	  VIEWS_REVISION=$(1) VIEWS_CORNER=slow VIEWS_MODE=$$mode VIEWS_ODB=$(3) VIEWS_DIR=$(2) VIEWS_SDC=$(VIEWS_SDC) \
	    openroad -exit -no_splash -threads $(VIEWS_THREADS) scripts/write_views.tcl \
	    >$(2)/views_$$mode.log 2>&1 \
	    || { echo "views: $$mode constraints failed, see $(2)/views_$$mode.log"; exit 1; }; \
	done
	cp $(4) $(2)/ftrk.gds
	cp $(5) $(2)/ftrk_pin_order.cfg
	VIEWS_CHECK_DIR=$(2) VIEWS_FILES="$(VIEWS_FILES)" openroad -no_init -exit -no_splash scripts/write_views.tcl
endef

views-a:
	$(call write_views,A,$(VIEWS_A_DIR),$(VIEWS_A_ODB),$(VIEWS_A_GDS),$(VIEWS_A_PINS))

views-b:
	$(call write_views,B,$(VIEWS_B_DIR),$(VIEWS_B_ODB),$(VIEWS_B_GDS),$(VIEWS_B_PINS))

# A stepping keeps its base revision's pins and constraints
views-a1:
	$(call write_views,A,$(VIEWS_A1_DIR),$(VIEWS_A1_ODB),$(VIEWS_A1_GDS),$(VIEWS_A_PINS))

views-b1:
	$(call write_views,B,$(VIEWS_B1_DIR),$(VIEWS_B1_ODB),$(VIEWS_B1_GDS),$(VIEWS_B_PINS))

# Revision B and the steppings are written once their databases exist
views: views-a
	@status=0; \
	for target in b:$(VIEWS_B_ODB) a1:$(VIEWS_A1_ODB) b1:$(VIEWS_B1_ODB); do \
	  name=$${target%%:*}; odb=$${target#*:}; \
	  if [ -f $$odb ]; then \
	    $(MAKE) --no-print-directory views-$$name || status=1; \
	  else \
	    echo "views: $$name skipped, no database at $$odb"; \
	  fi; \
	done; \
	exit $$status

# Idle power of one revision
# Arguments: revision, folder, views target letter. Reads the folder's netlist
# and typical parasitics.
define idle_power
	@for file in $(2)/ftrk.v $(2)/ftrk_typ.spef; do \
	  [ -s $$file ] || { echo "idle power: revision $(1) has no $$file, run make views-$(3) first"; exit 1; }; \
	done
	rm -f $(2)/idle_power.txt
	FTRK_REVISION=$(1) IDLE_POWER_WORK=$(2)/power IDLE_POWER_FIGURES=$(2)/idle_power.txt \
	  scripts/idle_power.sh $(2)/ftrk.v $(2)/ftrk_typ.spef
endef

idle-power-a:
	$(call idle_power,A,$(VIEWS_A_DIR),a)

idle-power-b:
	$(call idle_power,B,$(VIEWS_B_DIR),b)

idle-power-a1:
	$(call idle_power,A,$(VIEWS_A1_DIR),a1)

idle-power-b1:
	$(call idle_power,B,$(VIEWS_B1_DIR),b1)

idle-power: idle-power-a
	@status=0; \
	for target in b:$(VIEWS_B_DIR) a1:$(VIEWS_A1_DIR) b1:$(VIEWS_B1_DIR); do \
	  name=$${target%%:*}; dir=$${target#*:}; \
	  if [ -f $$dir/ftrk.v ]; then \
	    $(MAKE) --no-print-directory idle-power-$$name || status=1; \
	  else \
	    echo "idle power: $$name skipped, no views in $$dir"; \
	  fi; \
	done; \
	exit $$status
