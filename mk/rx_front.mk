# RX front-end unit bench: lanes, elastic buffers and deskew at every planned depth.

RX_FRONT_BUILD := $(BUILD)/rx_front
RX_FRONT_DEPTHS := 12 16 20 24
RX_FRONT_SEED := 1
RX_FRONT_WORDS := 2500
RX_FRONT_HOLD_WORDS := 90000
RX_FRONT_THREADS ?= 2
RX_FRONT_RTL := rtl/hds_link_pkg.sv rtl/hds_sync.sv rtl/hds_reset_sync.sv rtl/hds_clock_gate.sv \
  rtl/hds_gray_pointer.sv rtl/hds_fifo_clear.sv rtl/lane_rx.sv rtl/elastic_buffer.sv \
  rtl/rx_deskew.sv rtl/rx_front.sv
RX_FRONT_BENCH := tb/rx_front/rx_front_tb.sv
RX_FRONT_CELLS := $(RX_FRONT_BUILD)/clock_gate_cell.v
RX_FRONT_SIMULATE ?= tools/simulate

.PHONY: rx-front rx-front-build

# The clock gate's library cell has no model that the simulators read, so a
# behavioral one is written here (latch open while the clock is low).
$(RX_FRONT_CELLS):
	mkdir -p $(@D)
	printf '%s\n' 'module ICGx2_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);' \
	  '  reg open_enable;' \
	  '  always @(CLK or ENA or SE) if (!CLK) open_enable = ENA | SE;' \
	  '  assign GCLK = CLK & open_enable;' 'endmodule' > $@

$(RX_FRONT_BUILD)/depth_%/Vrx_front_tb: $(RX_FRONT_RTL) $(RX_FRONT_BENCH) $(RX_FRONT_CELLS)
	mkdir -p $(@D)
	verilator --binary --timing --assert --timescale 1ps/1fs --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module rx_front_tb -GEB_DEPTH=$* -Mdir $(@D) -o Vrx_front_tb \
	  $(RX_FRONT_RTL) $(RX_FRONT_CELLS) $(RX_FRONT_BENCH) > $(@D)/build.log 2>&1 \
	  || { tail -30 $(@D)/build.log; exit 1; }

rx-front-build: $(foreach depth,$(RX_FRONT_DEPTHS),$(RX_FRONT_BUILD)/depth_$(depth)/Vrx_front_tb)

# Every depth must pass its rounds, its long run with every skip set just
# after an ALIGN and its rounds at fractional skews. The run with a forced bad
# pointer must stop on the Gray step check, and the four-state simulator runs
# the middle depth once.
rx-front: rx-front-build
	@failed=0; \
	for depth in $(RX_FRONT_DEPTHS); do \
	  log=$(RX_FRONT_BUILD)/depth_$$depth/run.log; \
	  $(RX_FRONT_BUILD)/depth_$$depth/Vrx_front_tb +seed=$(RX_FRONT_SEED) +words=$(RX_FRONT_WORDS) > $$log 2>&1; \
	  if grep -q "^RX_FRONT PASS" $$log && ! grep -q -e '^ERROR' -e '%Error' $$log; then \
	    printf 'PASS depth %2s  latency %s cycles  words %s  drop splits %s  add splits %s\n' $$depth \
	      "$$(awk '/^FIGURE latency_max/ {print $$3}' $$log)" "$$(awk '/^FIGURE words/ {print $$3}' $$log)" \
	      "$$(awk '/^FIGURE drop_sets_split/ {print $$3}' $$log)" "$$(awk '/^FIGURE add_intervals_split/ {print $$3}' $$log)"; \
	  else \
	    failed=$$((failed + 1)); \
	    printf 'FAIL depth %2s  %s\n' $$depth "$$(grep -m1 -e '^ERROR' -e '%Error' -e 'RX_FRONT FAIL' $$log)"; \
	  fi; \
	  log=$(RX_FRONT_BUILD)/depth_$$depth/skips_after_align.log; \
	  $(RX_FRONT_BUILD)/depth_$$depth/Vrx_front_tb +seed=$(RX_FRONT_SEED) +skips_after_align \
	    +words=$(RX_FRONT_HOLD_WORDS) > $$log 2>&1; \
	  occupancy="$$(awk '/^FIGURE occupancy_max/ {print $$3, $$4, $$5, $$6}' $$log)"; \
	  if grep -q "^RX_FRONT PASS" $$log && ! grep -q -e '^ERROR' -e '%Error' $$log; then \
	    printf 'PASS depth %2s  skips after align  words %s  occupancy max %s  read side drops %s\n' $$depth \
	      "$$(awk '/^FIGURE words/ {print $$3}' $$log)" "$$occupancy" \
	      "$$(awk '/^FIGURE read_side_drops/ {print $$3}' $$log)"; \
	  else \
	    failed=$$((failed + 1)); \
	    printf 'FAIL depth %2s  skips after align  occupancy max %s  %s\n' $$depth "$$occupancy" \
	      "$$(grep -m1 -e '^ERROR' -e '%Error' -e 'RX_FRONT FAIL' $$log)"; \
	  fi; \
	  log=$(RX_FRONT_BUILD)/depth_$$depth/fraction_skews.log; \
	  $(RX_FRONT_BUILD)/depth_$$depth/Vrx_front_tb +seed=$(RX_FRONT_SEED) +fraction_skews > $$log 2>&1; \
	  within="$$(sed -n 's/^FIGURE fraction_aligned_within//p' $$log)"; \
	  if grep -q "^RX_FRONT PASS" $$log && ! grep -q -e '^ERROR' -e '%Error' $$log; then \
	    printf 'PASS depth %2s  fractional skews  aligned of 17, %s.1 to %s.9 words:%s  %s.1 to %s.9 words:%s\n' \
	      $$depth $$((depth - 4)) $$((depth - 4)) "$$within" $$((depth - 3)) $$((depth - 3)) \
	      "$$(sed -n 's/^FIGURE fraction_aligned_beyond//p' $$log)"; \
	  else \
	    failed=$$((failed + 1)); \
	    printf 'FAIL depth %2s  fractional skews  %s\n' $$depth \
	      "$$(grep -m1 -e '^ERROR' -e '%Error' -e 'RX_FRONT FAIL' $$log)"; \
	  fi; \
	done; \
	log=$(RX_FRONT_BUILD)/depth_16/bad_pointer.log; \
	$(RX_FRONT_BUILD)/depth_16/Vrx_front_tb +seed=$(RX_FRONT_SEED) +words=500 +bad_pointer > $$log 2>&1; \
	if grep -q 'hds_gray_pointer.sv.*Assertion failed\|Assertion failed.*hds_gray_pointer' $$log; then \
	  echo "PASS bad pointer stops on the Gray step check"; \
	else \
	  failed=$$((failed + 1)); echo "FAIL bad pointer: the Gray step check did not fire"; \
	fi; \
	log=$(RX_FRONT_BUILD)/four_state.log; \
	if SIM_THREADS=$(RX_FRONT_THREADS) $(RX_FRONT_SIMULATE) rx_front_tb $(RX_FRONT_RTL) $(RX_FRONT_CELLS) $(RX_FRONT_BENCH) \
	     -G EB_DEPTH=16 +seed=$(RX_FRONT_SEED) +words=$(RX_FRONT_WORDS) > $$log 2>&1 \
	   && grep -q "^RX_FRONT PASS" $$log; then \
	  echo "PASS four-state simulation, depth 16"; \
	else \
	  failed=$$((failed + 1)); printf 'FAIL four-state simulation, depth 16  %s\n' "$$(grep -m1 -e ERROR -e rror $$log)"; \
	fi; \
	echo "rx-front: $$failed failed"; \
	test $$failed -eq 0
