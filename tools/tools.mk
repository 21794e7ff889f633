# ============================================================================
# tools.mk : synthesis and equivalence tool commands
# ============================================================================

SYNTH_SCRIPT   := tools/synth.tcl
EQCHECK_JOB    := tools/eqcheck_job.py
EQCHECK_PLACED := tools/eqcheck_placed.py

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

# A placed netlist is compared with a reference written afresh from the RTL,
# because the scan outputs that the layout stitched have to leave both sides.
# The inner stages of synthesis come along as hints.

# prove_placed(top, folder, netlist, clocks, constants, removed outputs, sources, libraries)
define prove_placed
rm -rf $(2)/eqcheck_place
mkdir -p $(2)/eqcheck_place/in
gatesyn ref --top $(1) $(addprefix --lib ,$(8)) $(addprefix --remove-port ,$(6)) \
  --ignore-assertions --findings $(2)/eqcheck_place/in/ref.findings \
  -o $(2)/eqcheck_place/in/ref.v $(7) > $(2)/eqcheck_place/ref.log 2>&1 \
  || { tail -20 $(2)/eqcheck_place/ref.log; exit 1; }
if [ -d $(2)/eqcheck/in/stages ]; then cp -r $(2)/eqcheck/in/stages $(2)/eqcheck_place/in/; fi
python3 $(EQCHECK_PLACED) --top $(1) --netlist $(3) --remove-port "$(6)" \
  --clocks "$(4)" --constants "$(5)" --libs "$(abspath $(8))" --threads $(THREADS) \
  -o $(2)/eqcheck_place/job.yaml
cd "$$(realpath $(2)/eqcheck_place)" && \
  start=$$(date +%s) && \
  { eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; } ; \
  echo "eqcheck exit $$status after $$(( $$(date +%s) - start )) s" | tee time.txt ; \
  tail -5 eqcheck.log ; \
  exit $$status
endef
