=============================================
Release run 2: release bars and review faults
=============================================

1. Run
======

``make signoff`` was run once in a fresh clone of commit c9e826e, with an
empty build folder, an empty HOME and 15 cores. Since release run 1 the
following had changed, and none of it touches the RTL, the constraints or
the layout scripts:

- Both whole sign-off runs take the release bars (``--release``), so an
  open item fails them instead of leaving them open.
- rxd_top's configuration lists twelve faults of the design review as
  patches in tests/faults/, each with the bench run that must fail on it.
- Bench run core_reset ends with a core reset alone after an idle stretch
  that stops every valid-gated clock, and reads IIR_STATE and STATUS in
  the first cycle after its release (vectors of commit 4f57f15).

The run took 4,351 s (73 minutes), against 4,053 s for release run 1. The
faults check added 344 s to the top's run.

2. Sign-off
===========

Both levels ended SIGNOFF PASS at the release bars, rxd_tile with 27 checks
passed and rxd_top with 31, where the faults check now passes instead of
being not applicable. The verdict lines and the result of each fault are in
runs/excerpts/release_02_signoff.txt:

::

    SIGNOFF PASS rxd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    PASS  faults       12 of 12 items passed, 344 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rxd_top: 31 passed; not applicable: frozen, antenna, rebuilt
    PASS dr4_reset_behind_gate caught by bench:run/test=core_reset: BENCH FAIL, after: MISMATCH cycle 1890 axi_rdata expected 0 actual 898

Every fault was caught by the run that the design review record names. The
longer core_reset run left the top's bench time at 1.23 s of simulation for
all twelve runs, and the coverage (100% of lines, 98.95% of branches) and
mutant figures (29 of 30 and 20 of 20 at the top, 28 of 30 and 18 of 20 in
the tile's own run) are those of release run 1. The top's one survivor is
again u_row_2.entry_q held at 1 during reset.

The following table compares the main figures with release run 1.

======================================  ===================  ===================
Figure                                  Release run 1        Release run 2
======================================  ===================  ===================
Setup slack at SS, tile / top (ps)      +34.4 / +40.3        +34.4 / +40.3
Hold slack at FF, tile / top (ps)       +13.0 / +14.1        +13.0 / +14.1
Flat setup at SS, hold at FF (ps)       +29.2 / +12.8        +29.2 / +12.8
core_clk skew, SS (ps)                  37.2                 37.2
Insertion, core_clk / cfg_clk, SS (ps)  485.5 / 479.8        485.5 / 479.8
Power, full / partial / idle (mW)       156.6 / 69.0 / 2.56  156.6 / 69.0 / 2.56
Gated flops, SLVT share                 98.99%, 8.59%        98.99%, 8.59%
Scan chains shifted, tile / top         10 / 184             10 / 184
Faults of the design review caught      not run              12 of 12
======================================  ===================  ===================

The 25 reports of the own checks (flat timing in both modes at SS and FF,
and power) are byte-identical with those of release run 1.

3. Hand-off
===========

Every file in build/handoff/MANIFEST.txt has the same MD5 as in release run
1 except the two GDS files, which differ only in their date fields.

4. Not checked
==============

The DRC of the top again ran on sign-off's default draw of 195 windows.
A core reset lost only at the gate of the DFE loop or of the LMS
accumulators is caught by no fault or test, as the design review record
says. DR-7, DR-8 and DR-9 are faults of the layout and have no patch.
