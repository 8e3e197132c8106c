# SCAN SHIFT CHECK
# Flushes every chain of a netlist, or of an .odb's netlist, in Icarus with the chain list beside it. The
# clock tree stage restitches the chains, so the list is the one that stage writes.
NETLIST ?= $(BUILD)/flow/13_final.v
CHAINS ?= $(dir $(NETLIST))scan_chains_cts.txt

.PHONY: check-scan
check-scan:
	scripts/check_scan.sh $(NETLIST) $(CHAINS)
