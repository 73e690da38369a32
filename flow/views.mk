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

VIEWS_FILES := ftrk.gds ftrk.lef ftrk.v ftrk_pin_order.cfg ftrk_func.sdc ftrk_shift.sdc \
  ftrk_slow.spef ftrk_typ.spef ftrk_fast.spef \
  ftrk_slow_1p08V_125C.lib ftrk_typ_1p20V_25C.lib ftrk_fast_1p32V_m40C.lib

.PHONY: views views-a views-b idle-power idle-power-a idle-power-b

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

# Revision B is written once its database exists
views: views-a
	@if [ -f $(VIEWS_B_ODB) ]; then \
	  $(MAKE) --no-print-directory views-b; \
	else \
	  echo "views: revision B skipped, no database at $(VIEWS_B_ODB)"; \
	fi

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

idle-power: idle-power-a
	@if [ -f $(VIEWS_B_DIR)/ftrk.v ]; then \
	  $(MAKE) --no-print-directory idle-power-b; \
	else \
	  echo "idle power: revision B skipped, no views in $(VIEWS_B_DIR)"; \
	fi
