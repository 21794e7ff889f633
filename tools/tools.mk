# ============================================================================
# tools.mk : synthesis and equivalence tool commands
# ============================================================================

SYNTH_SCRIPT   := tools/synth.tcl
EQCHECK_JOB    := tools/eqcheck_job.py

# place and route
PNR            := laypnr

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# synthesize(top, folder, constraints, sources, black boxes, libraries)
define synthesize
gatesyn $(SYNTH_SCRIPT) \
  top      $(1) \
  out      $(2) \
  sdc      $(3) \
  sources  "$(4)" \
  blackbox "$(5)" \
  libs     "$(6)" \
  dont_use "$(DONT_USE)" \
  threads  $(THREADS) \
  > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
grep -h "FLOW-040\|PROOF-001" $(2)/synth.log
cat $(2)/synth_counts.txt
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The checker refuses paths through symbolic links and inputs in its own
# folder, so it runs in the real folder with the inputs one level below.

# prove(top, folder, clocks, constants, libraries)
define prove
cp $(2)/1_synth.v $(2)/eqcheck/in/1_synth.v
python3 $(EQCHECK_JOB) --top $(1) --clocks "$(3)" --constants "$(4)" \
  --libs "$(abspath $(5))" --threads $(THREADS) -o $(2)/eqcheck/job.yaml
cd $(realpath $(2))/eqcheck && \
  start=$$(date +%s) && \
  { eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; } ; \
  echo "eqcheck exit $$status after $$(( $$(date +%s) - start )) s" | tee time.txt ; \
  tail -5 eqcheck.log ; \
  exit $$status
endef
