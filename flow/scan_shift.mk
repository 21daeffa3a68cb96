SCAN_CHANNEL_NETLIST ?= build/ldm_channel/final/6_final.v
SCAN_CHANNEL_LISTING ?= build/ldm_channel/scan_chains.txt
SCAN_CHANNEL_WORK ?= build/ldm_channel/scan_shift
SCAN_TOP_NETLIST ?= build/ldm_top/final/6_final.v
SCAN_TOP_LISTING ?= build/ldm_top/scan_chains.txt
SCAN_TOP_WORK ?= build/ldm_top/scan_shift

.PHONY: channel-scan-shift top-scan-shift scan-shift-cases

# scan shift through every chain of the final netlists
channel-scan-shift: $(SCAN_CHANNEL_NETLIST) $(SCAN_CHANNEL_LISTING)
	python3 scripts/scan_shift.py --top ldm_channel --netlist $(SCAN_CHANNEL_NETLIST) \
	  --listing $(SCAN_CHANNEL_LISTING) --work $(SCAN_CHANNEL_WORK)

top-scan-shift: $(SCAN_TOP_NETLIST) $(SCAN_TOP_LISTING) $(SCAN_CHANNEL_NETLIST) $(SCAN_CHANNEL_LISTING)
	python3 scripts/scan_shift.py --top ldm_top --netlist $(SCAN_TOP_NETLIST) --listing $(SCAN_TOP_LISTING) \
	  --partition-netlist $(SCAN_CHANNEL_NETLIST) --partition-listing $(SCAN_CHANNEL_LISTING) --work $(SCAN_TOP_WORK)

# bad inputs, each an edit to a copy of the partition netlist
scan-shift-cases: $(SCAN_CHANNEL_NETLIST) $(SCAN_CHANNEL_LISTING)
	@mkdir -p $(SCAN_CHANNEL_WORK)/cases
	@for case in tests/cases/scan_shift/*.case; do \
	  name=$$(basename $$case .case); \
	  log=$(SCAN_CHANNEL_WORK)/cases/$$name.log; \
	  echo "scan shift case $$name"; \
	  if python3 scripts/scan_shift.py --top ldm_channel --netlist $(SCAN_CHANNEL_NETLIST) \
	      --listing $(SCAN_CHANNEL_LISTING) --work $(SCAN_CHANNEL_WORK)/cases/$$name --case $$case > $$log 2>&1; then \
	    echo "scan shift passed the bad input $$case"; exit 1; \
	  fi; \
	  expected=$$(sed -n 's/^expect //p' $$case); \
	  grep -E "$$expected" $$log || { echo "scan shift did not fail as $$case expects, see $$log"; exit 1; }; \
	done
