# Simulator commands of the sign-off scripts

SIM_THREADS = 4
SIM_SEED    = 1

# Netlist testbench from X, with the cells' specify blocks off: $(1) file list, $(2) top
sim_netlist = $(SIM_RUN) -f $(1) --top $(2) -nospecify --threads $(SIM_THREADS) --seed $(SIM_SEED)

# RTL testbench: $(1) file list, $(2) further files, $(3) top
sim_rtl = $(SIM_RUN) -f $(1) $(2) --top $(3) --threads $(SIM_THREADS) --seed $(SIM_SEED)

# The same with one module and all below it in two states, every register starting at a random value:
# $(4) module, $(5) seed of the start state
sim_rtl_random = $(call sim_rtl,$(1),$(2),$(3)) --two-state=random:$(5) --two-state-module $(4)

# Netlist testbench from X that writes the toggles of one scope as SAIF: $(1) file list, $(2) top, $(3) SAIF, $(4) scope
sim_netlist_saif = $(call sim_netlist,$(1),$(2)) --activity $(3) --activity-scope $(4)

# The same, counting from a time on: $(5) start in ticks of the finest time precision (1 ps in the benches)
sim_netlist_saif_from = $(call sim_netlist_saif,$(1),$(2),$(3),$(4)) --activity-from $(5)

# Netlist testbench from X with the layout's delays and timing checks: $(1) file list, $(2) tops, $(3) scope of
# the netlist, $(4) SDF, $(5) violation report, $(6) min or max delays of the SDF (max if left out). Checks only
# report, so a violation never makes an X.
sim_netlist_timed = $(SIM_RUN) -f $(1) $(addprefix --top ,$(2)) -sdf $(or $(6),max):$(3)=$(4) -sdf_port_wires \
  -tchk_report $(5) --threads $(SIM_THREADS) --seed $(SIM_SEED)

# Fail unless the log shows every cell, path, wire and check of the SDF applied: $(1) log
sim_sdf_applied = grep -qE '^\[sdf\] .* cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\); IOPATH ([0-9]+) \(\2 applied\); INTERCONNECT/PORT ([0-9]+) \(\3 applied, 0 unresolved\); TIMINGCHECK ([0-9]+) \(\4 applied\);.* parse errors 0;' $(1)

# Show the annotation counts in the log: $(1) log
sim_sdf_summary = sed -nE 's/^\[sdf\] .* cells ([0-9]+)\/[0-9]+ matched .*; IOPATH ([0-9]+) .*INTERCONNECT\/PORT ([0-9]+) .*TIMINGCHECK ([0-9]+) .*/delays: \1 cells, \2 paths, \3 wires and \4 timing checks annotated/p' $(1)

# Turn the violation report into lines of time (ps), instance and check: $(1) report, $(2) output, $(3) log
# The report counts in the run's precision, which the log's [tchk] line names (1ps or 1fs).
sim_violations = unit=$$(sed -n 's/^\[tchk\] timing checks (report-only, unit 1\([fp]s\)).*/\1/p' $(3) | head -1); \
  case "$$unit" in ps) scale=1 ;; fs) scale=1000 ;; *) exit 4 ;; esac; \
  awk -F'\t' -v scale=$$scale 'NR == 1 { if ($$1 != "t" || $$2 != "instance" || $$4 != "check") exit 2; next } \
  NF != 8 { exit 3 } { sub(/^\$$/, "", $$4); printf "%d %s %s\n", $$1 / scale, $$2, $$4 }' $(1) > $(2)
