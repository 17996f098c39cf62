# release 1.1 against release 1.0: benches and port traces of the cut-frame fix
CUT_VERIF ?= $(BUILD)/trace11
CUT_JOBS ?= 3
CUT_TOLERANCES = 0 1 2 3
CUT_RELEASE10 ?= 568a792
CUT_CASES = $(CUT_VERIF)/cases
CUT_OLD = $(CUT_VERIF)/release10
CUT_SIMULATORS = $(CUT_VERIF)/simulators
CUT_BENCH = $(CUT_VERIF)/bench
CUT_TRACE = $(CUT_VERIF)/trace
CUT_NETLISTS = $(CUT_VERIF)/netlists

CUT_PLUSARGS = python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'
CUT_PERIOD = python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])'
CUT_CHANGED = ^\+test=(starts|review)( |$$)
CUT_FAILING = review starts
CUT_REUSE_PORTS = 0x2487 0x2488 0x2489
CUT_DATA_PORTS = 0x1011 0x1031 0x1012

# own copies

# A1, B and B1 are made again only when their sources change, so that a make reva1 or revb1 elsewhere
# cannot change them during a run
CUT_REVA1 = $(CUT_VERIF)/reva1
CUT_REVB = $(CUT_VERIF)/revb
CUT_REVB1 = $(CUT_VERIF)/revb1
CUT_SOURCES = design.json $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/*/*.hex) eco/revb.patch \
  eco/cut_release.patch eco/gen_vectors_revb.py eco/revb_design.py

$(CUT_VERIF)/copies.done: $(CUT_SOURCES)
	rm -f $@
	mkdir -p $(CUT_VERIF)
	$(MAKE) --no-print-directory revb1 reva1 REVB=$(CUT_REVB) REVB1=$(CUT_REVB1) REVA1=$(CUT_REVA1) \
	  > $(CUT_VERIF)/copies.log 2>&1 || { tail -20 $(CUT_VERIF)/copies.log; false; }
	cmp $(CUT_REVB)/tb/ubd_tb.sv $(CUT_REVB1)/tb/ubd_tb.sv
	touch $@

# revision B's suite with CTRL.late_tolerance preset after power-up
$(CUT_CASES)/revb-t%/done: $(CUT_VERIF)/copies.done
	rm -rf $(@D)
	mkdir -p $(@D)
	python3 eco/gen_vectors_revb.py --tolerance $* --out $(@D) > $(@D).log
	$(if $(filter 0,$*),diff -r $(CUT_REVB)/tests/cases $(@D))
	touch $@

# Release 1.0's starts and review are the first segments of today's runs. Revision A's come from the
# release's vectors, revision B's from today's revision B generator on the release's model, which gives
# the release's own vectors at tolerance 0.
$(CUT_OLD)/source/done: $(CUT_VERIF)/copies.done
	rm -rf $(@D)
	mkdir -p $(@D)
	git archive $(CUT_RELEASE10) model eco/gen_vectors_revb.py tests/cases/starts tests/cases/review | tar -x -C $(@D)
	cp eco/gen_vectors_revb.py $(@D)/eco/gen_vectors_revb_tolerance.py
	python3 $(@D)/eco/gen_vectors_revb.py --out $(@D)/revb starts review > /dev/null
	touch $@

# $(1) release 1.0's cases, $(2) today's. Every row of the release's files but the closing ones
# (figures and end in ctl.hex, the file end elsewhere) must open today's file.
define cut_prefix
for test in starts review; do for file in phy grant beat ctl; do \
  old=$(1)/$$test/$$file.hex; new=$(2)/$$test/$$file.hex; closing=1; [ $$file = ctl ] && closing=2; \
  kept=$$(($$(wc -l < $$old) - closing)); \
  [ "$$(tail -n $$closing $$old | cut -c1-2 | paste -sd,)" = "$$([ $$file = ctl ] && echo 0d,0f || echo f0)" ] \
    || { echo "$$old: unexpected closing rows"; exit 1; }; \
  cmp -s <(head -n $$kept $$old) <(head -n $$kept $$new) || { echo "$$new does not begin with $$old"; exit 1; }; \
  echo "$$test $$file.hex: its first $$kept of $$(wc -l < $$new) lines are release 1.0's"; \
done; done
endef

$(CUT_OLD)/reva/done: $(CUT_OLD)/source/done
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(CUT_OLD)/source/tests/cases/starts $(CUT_OLD)/source/tests/cases/review $(@D)/
	$(call cut_prefix,$(@D),$(CUT_REVA1)/tests/cases) > $(@D).log
	touch $@

$(CUT_OLD)/revb-t%/done: $(CUT_OLD)/source/done $(CUT_CASES)/revb-t%/done
	rm -rf $(@D)
	mkdir -p $(@D)
	python3 $(CUT_OLD)/source/eco/gen_vectors_revb_tolerance.py --tolerance $* --out $(@D) starts review > /dev/null
	$(if $(filter 0,$*),diff -r $(CUT_OLD)/source/revb $(@D))
	$(call cut_prefix,$(@D),$(CUT_CASES)/revb-t$*) > $(@D).log
	touch $@

CUT_SUITES = reva $(CUT_TOLERANCES:%=revb-t%)
.PRECIOUS: $(CUT_CASES)/revb-t%/done $(CUT_OLD)/%/done $(CUT_SIMULATORS)/%/done

.PHONY: cut-vectors
cut-vectors: $(CUT_SUITES:%=$(CUT_OLD)/%/done)
	@for suite in $(CUT_SUITES); do sed "s/^/$$suite /" $(CUT_OLD)/$$suite.log; done

# benches

# Each build's bench is sign-off's (Verilator command, random initial state, seed), built by its bench
# step. The step's own runs read the default cases and are not used, because every run is repeated below
# with the cases of each suite. Revision A's testbench reads tests/cases in the folder it runs in.
cut_design_reva = design.json
cut_design_reva1 = $(CUT_REVA1)/design.json
cut_design_revb = $(CUT_REVB)/design.json
cut_design_revb1 = $(CUT_REVB1)/design.json

$(CUT_SIMULATORS)/%/done: $(CUT_VERIF)/copies.done
	rm -rf $(@D)
	mkdir -p $(@D)
	python3 -c 'import json, sys; print("include = \"signoff/ubd.limits.toml\"\ndesign = \"%s\"" % sys.argv[1]); \
	  [print("\n[[macro]]\nname = \"%s\"" % name) for name in json.load(open("design.json"))["macros"]]' \
	  $(cut_design_$*) > $(@D)/ubd_$*.toml
	signoff run $(@D)/ubd_$*.toml --only design,bench -j $(CUT_JOBS) --out $(@D)/signoff > $(@D)/signoff.log 2>&1 || true
	test -x $(@D)/signoff/bench/obj/bench || { tail -20 $(@D)/signoff.log; false; }
	touch $@

# $(1) build, $(2) suite, $(3) folder to run in, $(4) cases plusarg, $(5) runs expected to fail
define cut_bench
rm -rf $(CUT_BENCH)/$(2) $(CUT_BENCH)/$(2).txt
mkdir -p $(CUT_BENCH)/$(2)
period=$$($(CUT_PERIOD)); $(CUT_PLUSARGS) | xargs -P $(CUT_JOBS) -I RUN bash -c 'cd $(3) && \
  prlimit --fsize=50000000 --core=0 --stack=1000000000 timeout 900 $(abspath $(CUT_SIMULATORS)/$(1)/signoff/bench/obj/bench) \
  +verilator+seed+1 RUN $(4) +period_ns='$$period' > $(abspath $(CUT_BENCH)/$(2))/$$(echo RUN | tr -d + | tr " " ,).log 2>&1 || true'
for log in $(CUT_BENCH)/$(2)/*.log; do \
  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1); \
  if grep -q '^BENCH FAIL$$' $$log || [ "$$verdict" != "BENCH PASS" ]; then verdict="BENCH FAIL"; fi; \
  figures=$$(grep -E '^[0-9]+ cycles, [0-9]+ errors$$|^too many errors$$|^watchdog' $$log | tail -1); \
  echo "$$(basename $$log .log) $$verdict, $${figures:-no result}"; \
done > $(CUT_BENCH)/$(2).txt
cat $(CUT_BENCH)/$(2).txt
failed=$$(grep 'BENCH FAIL' $(CUT_BENCH)/$(2).txt | sed 's/^test=//; s/,.*//' | sort | paste -sd' '); \
  verdict="as expected"; [ "$$failed" = "$(5)" ] || verdict="NOT AS EXPECTED"; \
  echo "bench $(2): $$(wc -l < $(CUT_BENCH)/$(2).txt) runs, $$(grep -c 'BENCH PASS' $(CUT_BENCH)/$(2).txt) passed," \
    "$$(grep -c 'BENCH FAIL' $(CUT_BENCH)/$(2).txt) failed$${failed:+ ($$failed)}, $$verdict" | tee $(CUT_BENCH)/$(2).verdict; \
  [ "$$verdict" = "as expected" ]
endef

cut-bench-reva: $(CUT_SIMULATORS)/reva/done $(CUT_VERIF)/copies.done
	$(call cut_bench,reva,reva,$(CUT_REVA1),,$(CUT_FAILING))

cut-bench-reva1: $(CUT_SIMULATORS)/reva1/done
	$(call cut_bench,reva1,reva1,$(CUT_REVA1),,)

cut-bench-revb-t%: $(CUT_SIMULATORS)/revb/done $(CUT_CASES)/revb-t%/done
	$(call cut_bench,revb,revb-t$*,$(CURDIR),+cases=$(CUT_CASES)/revb-t$*,$(CUT_FAILING))

cut-bench-revb1-t%: $(CUT_SIMULATORS)/revb1/done $(CUT_CASES)/revb-t%/done
	$(call cut_bench,revb1,revb1-t$*,$(CURDIR),+cases=$(CUT_CASES)/revb-t$*,)

CUT_BENCHES = reva reva1 $(CUT_TOLERANCES:%=revb-t%) $(CUT_TOLERANCES:%=revb1-t%)

# port traces

# Both revisions run revision B's testbench, which is revision A's with a cases folder, so that every
# suite reads its own copy. The old builds fail starts and review, and the testbench stops after 20
# errors, so its limit is lifted to reach the end of those runs. Neither change acts on a passing run.
CUT_TB = $(CUT_TRACE)/tb/ubd_tb.sv
CUT_TB_DESIGN = $(CUT_TRACE)/tb/design.json

$(CUT_TB_DESIGN): $(CUT_VERIF)/copies.done
	mkdir -p $(@D)
	! diff tb/ubd_tb.sv $(CUT_REVB)/tb/ubd_tb.sv | grep '^[<>]' | grep -v 'case_folder\|"tests/cases/", test_name'
	sed 's/if (errors >= 20 && !finished)/if (errors >= 1000000 \&\& !finished)/' $(CUT_REVB)/tb/ubd_tb.sv > $(CUT_TB)
	[ "$$(diff $(CUT_REVB)/tb/ubd_tb.sv $(CUT_TB) | grep -c '^[<>]')" = 2 ]
	python3 -c 'import json, sys; d = json.load(open("design.json")); d["bench"]["files"] = [sys.argv[1]]; \
	  print(json.dumps(d, indent=2))' $(abspath $(CUT_TB)) > $@

CUT_TRACE_TOOL = python3 scripts/trace/trace.py --builds $(CUT_TRACE)/builds --jobs $(CUT_JOBS) \
  --design-a $(CUT_TB_DESIGN) --design-b $(CUT_TB_DESIGN)
cut_run_name = sed 's/^+//; s/ +/,/g; s|/|_|g'

# $(1) work folder, $(2) step, $(3) reference build, $(4) build, $(5) ports left out, $(6) exit code
# expected (0 equal, 1 differing)
define cut_trace_step
{ $(CUT_TRACE_TOOL) $(3) $(4) --runs $(1)/$(2).runs --work $(1)/$(2) --ignore "$(5)" < /dev/null > $(1)/$(2).log 2>&1; \
  code=$$?; grep -E '^trace: (EQUAL|DIFFER|ERROR|run .*: first|port |runs end)' $(1)/$(2).log \
  | sed "s/^trace:/trace $(2):/" | tee -a $(1)/result.txt; [ $$code -eq $(6) ]; }
endef

# A fixed build against its release 1.0 build. The ten runs that the fix leaves alone, and release
# 1.0's starts and review, must be equal. The reference must pass the bench, so the fixed build is
# the reference in today's starts and review, where every beat is then checked.
# $(1) work folder, $(2) release 1.0 build, $(3) fixed build, $(4) cases, $(5) release 1.0's cases of
# starts and review, $(6) ports left out
define cut_pair
rm -rf $(1)
mkdir -p $(1)
$(CUT_PLUSARGS) | grep -vE '$(CUT_CHANGED)' | sed 's|$$| +cases=$(4)|' > $(1)/unchanged.runs
$(CUT_PLUSARGS) | grep -E '$(CUT_CHANGED)' | sed 's|$$| +cases=$(5)|' > $(1)/release10.runs
$(CUT_PLUSARGS) | grep -E '$(CUT_CHANGED)' | sed 's|$$| +cases=$(4)|' > $(1)/changed.runs
status=0; \
$(call cut_trace_step,$(1),unchanged,$(2),$(3),$(6),0) || status=1; \
$(call cut_trace_step,$(1),release10,$(2),$(3),$(6),0) || status=1; \
while read -r run; do \
  test=$$(echo "$$run" | sed 's/^+test=//; s/ .*//'); \
  echo "$$run" > $(1)/$$test.runs; \
  $(call cut_trace_step,$(1),$$test,$(3),$(2),$(6),1) || status=1; \
  name=$$(echo "$$run" | $(cut_run_name)); \
  old=$$(grep -E "^\+test=$$test " $(1)/release10.runs | $(cut_run_name)); \
  reuse=; data=; [ $$test = review ] && { reuse="$(CUT_REUSE_PORTS)"; data="$(CUT_DATA_PORTS)"; }; \
  traces="$(1)/$$test/traces/A/$$name.trace.gz $(1)/$$test/traces/B/$$name.trace.gz"; \
  before="$(1)/release10/traces/B/$$old.trace.gz $(1)/release10/traces/A/$$old.trace.gz"; \
  if ls $$traces $$before > /dev/null 2>&1; then \
    python3 scripts/trace/beats.py $$traces --name $$test --ignore "$(6)" \
      --before-fixed $${before% *} --before-old $${before#* } \
      --reuse-ports "$$reuse" --data-ports "$$data" --moves $(1)/$$test.moves < /dev/null | tee -a $(1)/result.txt; \
    [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
  else echo "beats $$test: FAIL: the traces are missing" | tee -a $(1)/result.txt; status=1; fi; \
done < $(1)/changed.runs; \
echo $$status > $(1)/status; exit $$status
endef

cut-trace-reva1: $(CUT_TB_DESIGN) $(CUT_OLD)/reva/done
	$(call cut_pair,$(CUT_TRACE)/reva1,rtl,$(CUT_REVA1)/rtl,$(CUT_REVA1)/tests/cases,$(CUT_OLD)/reva,)

cut-trace-revb1-t%: $(CUT_TB_DESIGN) $(CUT_OLD)/revb-t%/done
	$(call cut_pair,$(CUT_TRACE)/revb1-t$*,$(CUT_REVB)/rtl,$(CUT_REVB1)/rtl,$(CUT_CASES)/revb-t$*,$(CUT_OLD)/revb-t$*,)

CUT_TRACES = reva1 $(CUT_TOLERANCES:%=revb1-t%)

# routed netlists

# Each netlist is copied before its runs, because the ECO may write it again meanwhile. scan_out is
# left out, because the netlists have stitched chains.
CUT_FLOW_RESULTS ?= $(BUILD)/flow/results/ihp-sg13g2/ubd
cut_netlist_reva = $(CUT_FLOW_RESULTS)/eco_fix/6_final.v
cut_netlist_reva1 = $(CUT_FLOW_RESULTS)/reva1/6_final.v
cut_netlist_revb = $(CUT_FLOW_RESULTS)/revb/6_final.v
cut_netlist_revb1 = $(CUT_FLOW_RESULTS)/revb1/6_final.v

# $(1) netlist
define cut_netlist_rule
$(CUT_NETLISTS)/$(1).v: $(wildcard $(cut_netlist_$(1)))
	@test -s "$(cut_netlist_$(1))" || { echo "no netlist $(cut_netlist_$(1)): its routed database does not exist yet"; false; }
	mkdir -p $(CUT_NETLISTS)
	cp $(cut_netlist_$(1)) $$@
	echo "$(1): $(cut_netlist_$(1)) of $$$$(stat -c '%y' $(cut_netlist_$(1)) | cut -c1-16)," \
	  "sha256 $$$$(sha256sum < $$@ | cut -c1-16)" | tee $(CUT_NETLISTS)/$(1).txt
endef

$(foreach netlist,reva reva1 revb revb1,$(eval $(call cut_netlist_rule,$(netlist))))

# $(1) work folder, $(2) reference, $(3) build, $(4) cases, $(5) release 1.0's cases of starts and review,
# which stand in for today's when given
define cut_equal
rm -rf $(1)
mkdir -p $(1)
{ $(CUT_PLUSARGS) | $(if $(5),grep -vE '$(CUT_CHANGED)',cat) | sed 's|$$| +cases=$(4)|'; \
  $(if $(5),$(CUT_PLUSARGS) | grep -E '$(CUT_CHANGED)' | sed 's|$$| +cases=$(5)|';) } > $(1)/all.runs
status=0; $(call cut_trace_step,$(1),all,$(2),$(3),scan_out,0) || status=1; echo $$status > $(1)/status; exit $$status
endef

# fixed netlists against their RTL, and against release 1.0's netlists as the RTL is
cut-netlist-%: CUT_WORK = $(CUT_NETLISTS)/$(@:cut-netlist-%=%)

cut-netlist-reva1-rtl: $(CUT_TB_DESIGN) $(CUT_NETLISTS)/reva1.v
	$(call cut_equal,$(CUT_WORK),$(CUT_REVA1)/rtl,$(CUT_NETLISTS)/reva1.v,$(CUT_REVA1)/tests/cases,)

cut-netlist-reva1-reva: $(CUT_TB_DESIGN) $(CUT_OLD)/reva/done $(CUT_NETLISTS)/reva.v $(CUT_NETLISTS)/reva1.v
	$(call cut_pair,$(CUT_WORK),$(CUT_NETLISTS)/reva.v,$(CUT_NETLISTS)/reva1.v,$(CUT_REVA1)/tests/cases,$(CUT_OLD)/reva,scan_out)

cut-netlist-revb1-rtl-t%: $(CUT_TB_DESIGN) $(CUT_CASES)/revb-t%/done $(CUT_NETLISTS)/revb1.v
	$(call cut_equal,$(CUT_WORK),$(CUT_REVB1)/rtl,$(CUT_NETLISTS)/revb1.v,$(CUT_CASES)/revb-t$*,)

cut-netlist-revb1-revb-t%: $(CUT_TB_DESIGN) $(CUT_OLD)/revb-t%/done $(CUT_NETLISTS)/revb.v $(CUT_NETLISTS)/revb1.v
	$(call cut_pair,$(CUT_WORK),$(CUT_NETLISTS)/revb.v,$(CUT_NETLISTS)/revb1.v,$(CUT_CASES)/revb-t$*,$(CUT_OLD)/revb-t$*,scan_out)

# release 1.0's netlists against their own RTL where that RTL passes: the ten runs and release 1.0's
# starts and review
cut-netlist-reva-rtl: $(CUT_TB_DESIGN) $(CUT_OLD)/reva/done $(CUT_NETLISTS)/reva.v
	$(call cut_equal,$(CUT_WORK),rtl,$(CUT_NETLISTS)/reva.v,$(CUT_REVA1)/tests/cases,$(CUT_OLD)/reva)

cut-netlist-revb-rtl-t%: $(CUT_TB_DESIGN) $(CUT_OLD)/revb-t%/done $(CUT_NETLISTS)/revb.v
	$(call cut_equal,$(CUT_WORK),$(CUT_REVB)/rtl,$(CUT_NETLISTS)/revb.v,$(CUT_CASES)/revb-t$*,$(CUT_OLD)/revb-t$*)

CUT_NETLIST_TRACES = reva1-rtl reva1-reva $(foreach t,$(CUT_TOLERANCES),revb1-rtl-t$(t) revb1-revb-t$(t))
CUT_RELEASE10_TRACES = reva-rtl $(CUT_TOLERANCES:%=revb-rtl-t%)

# verdicts

# Each set runs whole before its verdict, so that one failure hides no other. A comparison that has no
# status file was not run or did not finish.
# $(1) folder, $(2) comparisons
define cut_verdict
status=0; for name in $(2); do \
  if [ -f $(1)/$$name/status ]; then sed "s/^/$$name /" $(1)/$$name/result.txt; \
    [ "$$(cat $(1)/$$name/status)" = 0 ] || { echo "$$name: FAILED"; status=1; }; \
  else echo "$$name: not run or not finished"; status=1; fi; \
done; exit $$status
endef

.PHONY: cut-bench cut-bench-verdict cut-trace cut-trace-verdict cut-netlist cut-netlist-verdict
.PHONY: cut-netlist-release10 cut-netlist-release10-verdict cut-verif

cut-bench-verdict:
	@status=0; for suite in $(CUT_BENCHES); do \
	  grep -s . $(CUT_BENCH)/$$suite.verdict || { echo "bench $$suite: not run"; status=1; }; \
	  grep -qs 'as expected$$' $(CUT_BENCH)/$$suite.verdict || status=1; done; exit $$status

cut-trace-verdict:
	@$(call cut_verdict,$(CUT_TRACE),$(CUT_TRACES))

cut-netlist-verdict:
	@$(call cut_verdict,$(CUT_NETLISTS),$(CUT_NETLIST_TRACES))

cut-netlist-release10-verdict:
	@$(call cut_verdict,$(CUT_NETLISTS),$(CUT_RELEASE10_TRACES))

# A set makes its copies, vectors and simulators first and then keeps them, so that a source that
# changes meanwhile cannot give its comparisons different copies.
CUT_PREPARE = $(CUT_VERIF)/copies.done $(CUT_SUITES:%=$(CUT_OLD)/%/done) $(CUT_TB_DESIGN)
CUT_SIMULATOR_BUILDS = $(foreach build,reva reva1 revb revb1,$(CUT_SIMULATORS)/$(build)/done)

# $(1) preparation, $(2) targets
define cut_set
$(MAKE) --no-print-directory $(1) && $(MAKE) --no-print-directory -k -o $(CUT_VERIF)/copies.done $(2)
endef

cut-bench:
	-$(call cut_set,$(CUT_PREPARE) $(CUT_SIMULATOR_BUILDS),$(CUT_BENCHES:%=cut-bench-%))
	@$(MAKE) --no-print-directory cut-bench-verdict

cut-trace:
	-$(call cut_set,$(CUT_PREPARE),$(CUT_TRACES:%=cut-trace-%))
	@$(MAKE) --no-print-directory cut-trace-verdict

cut-netlist:
	-$(call cut_set,$(CUT_PREPARE),$(CUT_NETLIST_TRACES:%=cut-netlist-%))
	@$(MAKE) --no-print-directory cut-netlist-verdict

cut-netlist-release10:
	-$(call cut_set,$(CUT_PREPARE),$(CUT_RELEASE10_TRACES:%=cut-netlist-%))
	@$(MAKE) --no-print-directory cut-netlist-release10-verdict

cut-verif:
	-$(call cut_set,$(CUT_PREPARE) $(CUT_SIMULATOR_BUILDS),cut-vectors $(CUT_BENCHES:%=cut-bench-%) $(CUT_TRACES:%=cut-trace-%))
	@status=0; $(MAKE) --no-print-directory cut-bench-verdict || status=1; \
	  $(MAKE) --no-print-directory cut-trace-verdict || status=1; exit $$status
