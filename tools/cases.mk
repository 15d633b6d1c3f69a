# ============================================================================
# cases.mk : Poppy runs of cases with builds of their own
# ============================================================================

# The sign-off bench runs in two states on the design as configured, so a
# case that needs another package or four states runs here. CASES_DIR holds
# the builds and logs.
CASES_DIR     ?= build/cases
CASES_THREADS ?= 2
CASES_JSON    := $(or $(DESIGN_JSON_csc_top),design.json)
CASES_MODELS  := $(KIT_SEQ) $(CASES_DIR)/asap7sc7p5t_SEQ_LVT.v

$(CASES_DIR)/asap7sc7p5t_SEQ_LVT.v: $(KIT_SEQ)
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

# $(call cases_files,OUT,REPLACED,ADDED): the design JSON's RTL and bench
# files, without the RTL files in REPLACED, with ADDED ahead of the RTL.
cases_files = python3 -c 'import json; \
	design = json.load(open("$(CASES_JSON)")); \
	replaced = "$(2)".split(); \
	rtl = [f for f in design["files"] if f not in replaced]; \
	open("$(1)", "w").write("\n".join(["$(SRAM_MODEL)"] + "$(3)".split() + rtl + design["bench"]["files"]) + "\n")'

# One run in the shell variables dir, name, plusargs and options. It must
# end with BENCH PASS and print a line for each case named in +cases, since
# a case list that selects nothing would pass. The core clock's period comes
# last, as sign-off passes it.
cases_run = log=$$dir/$$name.log; \
	period=$$(python3 -c 'import json; print(json.load(open("$(CASES_JSON)"))["clocks"][0]["period_ns"])'); \
	echo "poppy sim --top csc_tb $$plusargs"; \
	start=$$(date +%s); \
	poppy sim --cache $$dir/cache --timescale 1ns/1ps --threads $(CASES_THREADS) -f $$dir/files.f $$options \
	    $(addprefix -v ,$(CASES_MODELS)) --top csc_tb --seed $(BENCH_SEED) $$plusargs +period_ns=$$period \
	    > $$log 2>&1 && status=0 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	missing=$$(for case in $$(echo "$$plusargs" | sed -n 's/.*+cases=\([^ ]*\).*/\1/p' | tr , ' '); do \
	    grep -q "^case $$case:" $$log || echo "$$case"; done); \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log && [ -z "$$missing" ]; then \
	    echo "  pass in $$seconds s ($$log)"; \
	else \
	    echo "  FAIL in $$seconds s, exit $$status, cases not run: $${missing:-none} ($$log)"; tail -n 5 $$log; failed=1; \
	fi

# ----------------------------------------------------------------------------
# One case of a design JSON test
# ----------------------------------------------------------------------------
# make bench-case CASE_TEST=store CASE_NAMES=resend_backlog runs the named
# cases (a comma-separated list) in the plain build.
CASE_DIR := $(CASES_DIR)/case

bench-case: $(CASES_DIR)/asap7sc7p5t_SEQ_LVT.v
	@test -n "$(CASE_TEST)" -a -n "$(CASE_NAMES)" || { echo "bench-case needs CASE_TEST and CASE_NAMES" >&2; exit 1; }
	@mkdir -p $(CASE_DIR)
	@$(call cases_files,$(CASE_DIR)/files.f,,)
	@failed=0; dir=$(CASE_DIR); name=$(CASE_TEST)_$(subst $(comma),_,$(CASE_NAMES)); options=; \
	plusargs="+test=$(CASE_TEST) +cases=$(CASE_NAMES)"; \
	$(cases_run); \
	exit $$failed
.PHONY: bench-case

# ----------------------------------------------------------------------------
# SUB_BANKS = 1
# ----------------------------------------------------------------------------
# The package is copied with the sizing parameter at 1. The copy must differ
# from the source in that line alone.
SUBBANKS1_DIR := $(CASES_DIR)/subbanks1

$(SUBBANKS1_DIR)/csc_pkg.sv: rtl/csc_pkg.sv FORCE
	@mkdir -p $(@D)
	sed 's/^\(\s*localparam int SUB_BANKS\s*=\s*\)2;/\11;/' $< > $@
	@test "$$(diff $< $@ | grep -c '^[<>]')" = 2 || { echo "no SUB_BANKS = 2 line in $<" >&2; exit 1; }

bench-subbanks1: $(SUBBANKS1_DIR)/csc_pkg.sv $(CASES_DIR)/asap7sc7p5t_SEQ_LVT.v
	@$(call cases_files,$(SUBBANKS1_DIR)/files.f,rtl/csc_pkg.sv,$(SUBBANKS1_DIR)/csc_pkg.sv)
	@failed=0; dir=$(SUBBANKS1_DIR); name=lone_miss; options=; \
	plusargs="+test=miss +cases=lone_miss"; \
	$(cases_run); \
	exit $$failed
.PHONY: bench-subbanks1

# ----------------------------------------------------------------------------
# Reset races in four states
# ----------------------------------------------------------------------------
# The backing-store interface is elaborated so that an unknown select gives
# unknown bits wherever its arms differ, as gates do, and its registers are
# listed for the bench, which settles each unknown one after the racing edge.
# Each case runs twice, with the deciding register settling at 0 and at 1.
RACE_DIR  := $(CASES_DIR)/race
RACE_RTL  := rtl/csc_bsif_core.sv rtl/csc_bsif_store.sv rtl/csc_bsif.sv
RACE_RUNS := store_race:0 store_race:1 core_race:0 core_race:1

$(RACE_DIR)/csc_bsif.sv: rtl/csc_pkg.sv rtl/csc_sync.sv $(RACE_RTL) FORCE
	@mkdir -p $(@D)
	gatesyn elab --top csc_bsif --x-through --names --keep-hier -o $@ $(filter-out FORCE,$^)

# One block a register, from csc_bsif down, with the register's path as its
# label and its first instance as its clock domain. A memory would need a
# loop, so it stops the build.
define race_settle_script
import re, sys
text = open(sys.argv[1]).read()
modules = {m.group(1): m.group(0) for m in re.finditer(r"^module ([\w$$]+)\(.*?^endmodule", text, re.M | re.S)}
lines = []
def walk(module, path):
    body = modules[module]
    for m in re.finditer(r"^\s*reg (?:\[\d+:\d+\] )?(\\\S+ |[\w$$]+)\s*(\[)?", body, re.M):
        if m.group(2):
            sys.exit(f"memory {m.group(1)} in {module}")
        name = "csc_tb.dut.u_bsif." + path + m.group(1)
        label = (path + m.group(1)).replace("\\", "").strip()
        domain = path.split(".")[0]
        lines.append(f"if ($$isunknown({name}) && !unknown_before.exists(\"{label}\")) begin")
        lines.append(f"  if (mode == CENSUS) unknown_before[\"{label}\"] = 1;")
        lines.append(f"  else if (\"{label}\" == decider || (mode == SETTLE && domain == \"{domain}\")) begin")
        lines.append(f"    settled.push_back(\"{label}\");")
        lines.append(f"    {name} = settle_bits({name}, \"{label}\" == decider && value);")
        lines.append("  end")
        lines.append("end")
    for m in re.finditer(r"^\s*([\w$$]+) ([\w$$]+) \($$", body, re.M):
        if m.group(1) in modules:
            walk(m.group(1), path + m.group(2) + ".")
walk("csc_bsif", "")
if not lines:
    sys.exit("no registers in " + sys.argv[1])
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
endef

$(RACE_DIR)/csc_tb_race_settle.svh: $(RACE_DIR)/csc_bsif.sv
	$(file > $(RACE_DIR)/race_settle.py,$(race_settle_script))
	python3 $(RACE_DIR)/race_settle.py $< $@

bench-reset-race: $(RACE_DIR)/csc_bsif.sv $(RACE_DIR)/csc_tb_race_settle.svh $(CASES_DIR)/asap7sc7p5t_SEQ_LVT.v
	@$(call cases_files,$(RACE_DIR)/files.f,$(RACE_RTL),$(RACE_DIR)/csc_bsif.sv)
	@echo tb/csc_tb_race.sv >> $(RACE_DIR)/files.f
	@failed=0; dir=$(RACE_DIR); options=+incdir+$(RACE_DIR); \
	for run in $(RACE_RUNS); do \
	    name=$${run/:/_}; plusargs="+test=store +cases=$${run%:*} +race_value=$${run#*:}"; \
	    $(cases_run); \
	done; \
	exit $$failed
.PHONY: bench-reset-race

bench-cases: bench-subbanks1 bench-reset-race
.PHONY: bench-cases
