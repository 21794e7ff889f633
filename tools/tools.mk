# ============================================================================
# tools.mk : synthesis and equivalence tool commands
# ============================================================================

SYNTH_SCRIPT   := tools/synth.tcl
EQCHECK_JOB    := tools/eqcheck_job.py
EQCHECK_PLACED := tools/eqcheck_placed.py
JOIN_WORDS     := tools/join_words.py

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

# An RTL change that must keep the function is proved by comparing the new
# synthesized netlist with a reference written from the RTL of an earlier
# commit, taken from git. Where the change packs an unpacked array, the
# array's words in the reference are first joined into one register of the
# packed name (join_words.py), so that its bits pair by name.

# prove_commit(top, folder, commit, sources, clocks, constants, libraries, join_words arguments)
define prove_commit
rm -rf $(2)/eqcheck_commit
mkdir -p $(2)/eqcheck_commit/in $(2)/eqcheck_commit/rtl
git archive $(3) rtl | tar -x -C $(2)/eqcheck_commit/rtl
cd $(2)/eqcheck_commit/rtl && gatesyn ref --top $(1) $(addprefix --lib ,$(abspath $(7))) \
  --ignore-assertions --findings ../in/ref.findings -o ../in/ref.v $(4) > ../ref.log 2>&1 \
  || { tail -20 ../ref.log; exit 1; }
$(if $(8),python3 $(JOIN_WORDS) --reference $(2)/eqcheck_commit/in/ref.v $(8) \
  --out $(2)/eqcheck_commit/in/ref_joined.v && mv $(2)/eqcheck_commit/in/ref_joined.v $(2)/eqcheck_commit/in/ref.v)
cp $(2)/1_synth.v $(2)/eqcheck_commit/in/1_synth.v
cp -r $(2)/eqcheck/in/stages $(2)/eqcheck_commit/in/
python3 $(EQCHECK_JOB) --top $(1) --clocks "$(5)" --constants "$(6)" \
  --libs "$(abspath $(7))" --threads $(THREADS) -o $(2)/eqcheck_commit/job.yaml
echo "golden: RTL of commit $$(git rev-parse --short $(3)), candidate: $(2)/1_synth.v" \
  | tee $(2)/eqcheck_commit/golden.txt
cd $(realpath $(2))/eqcheck_commit && \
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
