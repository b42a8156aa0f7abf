# Unit bench of the sky130 SRAM wrapper's gated port clocks

SRAM_GATE_DIR ?= $(BUILD)/sram_gate
SRAM_GATE_WRAPPER := rtl/sky130/sram_512x32.v
SRAM_GATE_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_GATE_SIM := poppy sim --threads 3 --build-threads 3 --cache $(SRAM_GATE_DIR)/cache --top sram_gate_tb
SRAM_GATE_CELLS := rtl/sky130/clock_gate.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  -DFUNCTIONAL -DUNIT_DELAY= $(SRAM_GATE_KIT)/primitives.v $(SRAM_GATE_KIT)/sky130_fd_sc_hd.v

# Every register starts at 0 in the run from power-up. From unknown enable
# registers the first gated clock edge is unknown, and the macro model takes
# it as an idle edge that arms its check whatever the wrapper does with clocks_on.
SRAM_GATE_OPTIONS_reset_collision := --x-initial 0

# $(call sram_gate_run,LOG,WRAPPER,TEST): the log ends with the simulator's
# exit and run time, which the verdicts below read.
define sram_gate_run
	@mkdir -p $(dir $(1))
	@start=$$EPOCHREALTIME; \
	  $(SRAM_GATE_SIM) $(SRAM_GATE_OPTIONS_$(3)) tb/units/sram_gate_tb.sv $(2) $(SRAM_GATE_CELLS) +test=$(3) > $(1) 2>&1; status=$$?; \
	  echo "SIM EXIT $$status" >> $(1); \
	  awk -v start=$$start -v end=$$EPOCHREALTIME 'BEGIN { printf "SIM SECONDS %.2f\n", end - start }' >> $(1)
	@echo "$(1): $$(grep -h '^BENCH\|^SIM' $(1) | paste -sd ' ')"
endef

# $(call sram_gate_copy,CASE): the wrapper edited by tests/cases/CASE.sed
define sram_gate_copy
	@mkdir -p $(SRAM_GATE_DIR)/$(1)
	sed -f tests/cases/$(1).sed $(SRAM_GATE_WRAPPER) > $(SRAM_GATE_DIR)/$(1)/sram_512x32.v
	@! cmp -s $(SRAM_GATE_WRAPPER) $(SRAM_GATE_DIR)/$(1)/sram_512x32.v || \
	  (echo "$(1).sed changed nothing in $(SRAM_GATE_WRAPPER)"; exit 1)
endef

# $(call sram_gate_fired,LOG,TEST,ADDRESSES): the bench's own checks passed and
# the run failed on the model's report of each planted collision and on nothing else.
define sram_gate_fired
	@! grep -q '^SIM EXIT 0$$' $(1) || (echo "$(1): the run passed without the model's collision report"; exit 1)
	@grep -q '^BENCH PASS $(2)$$' $(1) || (grep -A1 '^ERROR' $(1) | head -20; echo "$(1): the bench's own checks failed"; exit 1)
	@for address in $(3); do \
	  grep -q "^ERROR: .*port 1 reads address $$address while port 0 writes it" $(1) || \
	    (echo "$(1): no collision report for address $$address"; exit 1) || exit 1; \
	done
	@test $$(grep -c '^ERROR' $(1)) -eq $(words $(3)) || \
	  (grep -A1 '^ERROR' $(1) | head -20; echo "$(1): errors besides the planted collisions"; exit 1)
endef

# $(call sram_gate_hidden,LOG,ADDRESSES): each collision was planted and the
# model reported none of them, so the verdict above rejects the run.
define sram_gate_hidden
	@grep -q '^BENCH PASS ' $(1) || (grep -A1 '^ERROR' $(1) | head -20; echo "$(1): the bench's own checks failed"; exit 1)
	@for address in $(2); do \
	  grep -q "^collision planted at address $$address " $(1) || \
	    (echo "$(1): no collision planted at address $$address"; exit 1) || exit 1; \
	  ! grep -q "port 1 reads address $$address while port 0 writes it" $(1) || \
	    (echo "$(1): the model reported address $$address"; exit 1) || exit 1; \
	done
endef

# $(call sram_gate_bad_run,CASE,TEST): the bench on the wrapper edited by CASE
sram_gate_bad_run = $(call sram_gate_run,$(SRAM_GATE_DIR)/$(1)/$(2).log,$(SRAM_GATE_DIR)/$(1)/sram_512x32.v,$(2))

.PHONY: sram-gate sram-gate-bad

sram-gate:
	$(call sram_gate_run,$(SRAM_GATE_DIR)/ports.log,$(SRAM_GATE_WRAPPER),ports)
	@grep -q '^SIM EXIT 0$$' $(SRAM_GATE_DIR)/ports.log && grep -q '^BENCH PASS ports$$' $(SRAM_GATE_DIR)/ports.log || \
	  (grep -A1 '^ERROR' $(SRAM_GATE_DIR)/ports.log | head -20; echo "the ports run failed"; exit 1)
	$(call sram_gate_run,$(SRAM_GATE_DIR)/collision.log,$(SRAM_GATE_WRAPPER),collision)
	$(call sram_gate_fired,$(SRAM_GATE_DIR)/collision.log,collision,77 300)
	$(call sram_gate_run,$(SRAM_GATE_DIR)/hold_clocks.log,$(SRAM_GATE_WRAPPER),hold_clocks)
	$(call sram_gate_fired,$(SRAM_GATE_DIR)/hold_clocks.log,hold_clocks,450)
	$(call sram_gate_run,$(SRAM_GATE_DIR)/reset_collision.log,$(SRAM_GATE_WRAPPER),reset_collision)
	$(call sram_gate_fired,$(SRAM_GATE_DIR)/reset_collision.log,reset_collision,200)
	@echo "sram-gate: ports passed, and the model reported every planted collision"

# Clocks on accesses only: read data outlasts its cycle, and no edge arms the
# collision check, so the collision run passes silently.
SRAM_GATE_ACCESS := $(SRAM_GATE_DIR)/sram_clock_on_access_only

sram-gate-bad:
	$(call sram_gate_copy,sram_clock_on_access_only)
	$(call sram_gate_bad_run,sram_clock_on_access_only,ports)
	@! grep -q '^SIM EXIT 0$$' $(SRAM_GATE_ACCESS)/ports.log || \
	  (echo "the ports run passed a wrapper whose port clocks run on accesses only"; exit 1)
	@grep -m 1 '^ERROR: .*expected unknown after the read' $(SRAM_GATE_ACCESS)/ports.log || \
	  (grep -A1 '^ERROR' $(SRAM_GATE_ACCESS)/ports.log | head -20; echo "the ports run failed without the unknown check"; exit 1)
	$(call sram_gate_bad_run,sram_clock_on_access_only,collision)
	@grep -q '^SIM EXIT 0$$' $(SRAM_GATE_ACCESS)/collision.log || \
	  (grep -A1 '^ERROR' $(SRAM_GATE_ACCESS)/collision.log | head -20; echo "the collision run on clocks on accesses only did not pass silently"; exit 1)
	$(call sram_gate_hidden,$(SRAM_GATE_ACCESS)/collision.log,77 300)

	$(call sram_gate_copy,sram_clock_after_reads_only)
	$(call sram_gate_bad_run,sram_clock_after_reads_only,collision)
	$(call sram_gate_hidden,$(SRAM_GATE_DIR)/sram_clock_after_reads_only/collision.log,77)
	@grep -q 'port 1 reads address 300 while port 0 writes it' $(SRAM_GATE_DIR)/sram_clock_after_reads_only/collision.log || \
	  (echo "the collision after a read was not reported"; exit 1)

	$(call sram_gate_copy,sram_clock_test_enable_tied_low)
	$(call sram_gate_bad_run,sram_clock_test_enable_tied_low,hold_clocks)
	$(call sram_gate_hidden,$(SRAM_GATE_DIR)/sram_clock_test_enable_tied_low/hold_clocks.log,450)

	$(call sram_gate_copy,sram_clocks_on_unread)
	$(call sram_gate_bad_run,sram_clocks_on_unread,reset_collision)
	@grep -q '^SIM EXIT 0$$' $(SRAM_GATE_DIR)/sram_clocks_on_unread/reset_collision.log || \
	  (grep -A1 '^ERROR' $(SRAM_GATE_DIR)/sram_clocks_on_unread/reset_collision.log | head -20; \
	   echo "the reset collision run on clocks_on unread did not pass silently"; exit 1)
	$(call sram_gate_hidden,$(SRAM_GATE_DIR)/sram_clocks_on_unread/reset_collision.log,200)

	@echo "sram-gate-bad: clocks on accesses only failed the unknown check and hid both collisions,"
	@echo "clocks after reads only hid the collision after a write, gates with their test enable"
	@echo "tied low hid the collision after hold, and clocks_on unread hid the collision after reset,"
	@echo "so sram-gate rejects every copy"
