====================================================
Pianette-RXD receive equalizer: design review record
====================================================

1. Scope
========

The plan was reviewed before design work by reviewers who had no part in it
and who received only the requirements and the plan. They worked concrete
cases through it and reported faults that they could show. A second reading
of the plan against the requirements added the cases of section 3. Every
fault below is fixed in the datasheet and the interface description, and the
table names the test or run that covers it. Bench runs are the runs of the
top-level testbench, named as in the datasheet's verification section.

Each fault that a small patch of the RTL can plant again is kept as a patch
in tests/faults/, and the whole sign-off run of rxd_top applies each patch
to a copy of the project and requires the covering bench run to fail. This
holds for every fault of both tables except DR-7, DR-8 and DR-9, which are
faults of the layout and are covered by its checks. DR-1 is planted as its
visible effect, one more register before the symbol outputs. The DR-4 patch
removes the reset from the gate enables of S, the DFE loop and the LMS
accumulators, and the bench sees it through S. A reset lost at the gate of
the DFE loop or of the accumulators alone shows at no port, because the
restart of the DFE state and the reload hide the stale values. The
kit's clock gate model takes the unknown enable before its reset as an
edge, so the four-state simulation from power-up also runs with a model
that keeps a gate closed on an enable unknown when latched. In both views
every gated register with a reset value must be known after the reset and
before the first word, in the netlist view by the flops that hold its bits.
In the closed reading the RTL view shows each of the three faults, and the
netlist view shows the patch in a synthesized netlist.

2. First review
===============

The following table lists the faults of the first review.

=====  ====================================================  ========  =====================================================  =================================================
Id     Failing case                                          Severity  Fix                                                    Covered by
=====  ====================================================  ========  =====================================================  =================================================
DR-1   With a register on both sides of every tile port,     serious   The top sends each row its prefix maps and the state   Bench run workload prints FIGURE latency_cycles
       the entry state reaches the tile at edge 10 or 11,              before the word at edge 9, and the tile forms its      (14), held to at most 15 by a locked goal; the
       so symbols leave at 14 or 15 cycles and L and the               entry state itself. The pipeline table has both tile   model's latency equals the RTL's in every run.
       lookahead coefficients computed for 13 are wrong.               registers and a frozen latency of 14.
DR-2   After an idle stretch every entry gate is closed,     serious   Each row's gate-enable register samples adc_valid at   Bench run bursts: idle stretches longer than the
       and an enable derived from the captured valid                   the port at edge 0, so the tile's enable register      pipeline, first word of every burst checked,
       opens it one edge too late, so the tile input                   loads at edge 1 and the gate passes edge 2.            on RTL and on the netlists.
       register misses the first word of a burst.
DR-3   Tap updates that land on a cycle make the symbols     serious   Taps change only at epoch boundaries (every 16         Bench runs adapt_full and adapt_partial: one word
       depend on where the bubbles fall, so no word-level              words) to the accumulators after word 16m - 16.        stream at full load and at 41.5% valid, both
       model can match both full and partial load.                                                                            bit-exact against the model.
DR-4   Registers gated by valid get no edge during reset,    serious   Every gate enable whose registers have a reset value   Bench run core_reset, with a core reset alone after
       so S, the DFE state and the accumulators keep their             is ORed with the reset, and reset copies hang on       an idle stretch that stops every valid-gated clock
       power-up values and sym_data stays unknown.                     tied-high gates.                                       and a read of IIR_STATE after it. Four-state
                                                                                                                              simulation from power-up with unknown gate
                                                                                                                              enables taken as closed (section 1).
DR-5   The core reset holds cfg_clk, so the register file's  serious   The register file takes a pending cfg reset at its     Four-state simulation with both release orders;
       synchronous reset gets no edge and AXI outputs can              first cfg_clk edges, AXI handshake outputs are low     bench runs powerup, core_reset and cfg_reset with
       be unknown at power-up.                                         while either reset is active, and the datapath         an access in the first cycle after each reset.
                                                                       becomes ready only after the register file.
DR-6   A PAM4/NRZ change splits the words in flight between  serious   The mode is sampled with each word and travels with    Bench run mode_change, bit-exact against the
       the two modes.                                                  it; the first word in a new mode restarts the DFE      model.
                                                                       state and S.
DR-7   Ungated registers at the tile clock pin sit 160 to    serious   Every register of a level has the same gate depth;     Flat timing of the hierarchy (skew at most
       250 ps ahead of gated ones and break the 100 ps                 registers that need no gating hang on tied-high        100 ps); the clocks check of sign-off at each
       skew limit.                                                     gates.                                                 level.
DR-8   About 1,090 bits cross the busiest row against about  serious   Lookahead coefficients and thresholds live in the      Track count in the datasheet's floorplan section;
       1,093 tracks of a 30 um spine, before clock and                 tiles behind a narrow configuration bus, and north-    top global route without overflow.
       straps.                                                         south buses also run on M7 over the tiles.
DR-9   A south clock entry leaves 570 to 640 ps of           serious   core_clk enters on the west edge at mid-height.        Flat timing of the hierarchy: insertion at most
       insertion to the farthest register against 595 ps.                                                                     595 ps to core_clk registers, 714 ps through the
                                                                                                                              cfg_clk gate.
DR-10  A plain arithmetic shift in the IIR decay leaves a    minor     The decay is rounded: S - rnd_k(S).                    Model test at S = +15 and -15 with k = 4; bench
       dead band (S = +15 holds at k = 4) and a DC bias.                                                                      run saturation.
=====  ====================================================  ========  =====================================================  =================================================

3. Second reading
=================

The following table lists the cases of the second reading. Each held for the
plan as it stood, and each is settled in the datasheet.

=====  ====================================================  ========  =====================================================  =================================================
Id     Failing case                                          Severity  Fix                                                    Covered by
=====  ====================================================  ========  =====================================================  =================================================
SR-1   A core reset that asserts asynchronously pulls        serious   Both resets are synchronized on core_clk for           Bench run core_reset, with a read response
       axi_rvalid low in mid-cycle while the cfg_clk edge              assertion and release. One registered copy stops       waiting when the reset arrives.
       still passes, so the slave retires a response that              cfg_clk and masks the handshake outputs at the same
       the master never saw.                                           cfg_clk boundary.
SR-2   After a core reset alone the tiles run with default   serious   After every core reset the block reloads the whole     Bench run core_reset: non-default settings before
       thresholds and coefficients while the register file             register file into the tiles, the working registers    the reset, traffic checked after it.
       reads back the programmed ones.                                 and the accumulators before it accepts a word.
SR-3   A cfg reset alone resets the mode, the IIR shift and  serious   Mode, shift, step sizes and enables have working       Bench run cfg_reset in NRZ with non-default
       the step sizes of a running link.                               copies on core_clk that only a completed write or      settings.
                                                                       the reload changes.
SR-4   A configuration write while the link is idle never    serious   A configuration load that is due opens the tile's      Bench run bursts, with a configuration write
       reaches the tile registers, because the entry gate              entry gate until the registers have loaded.            during an idle stretch with gating on.
       is closed.
SR-5   After a mode change at word m, two rules disagree on  serious   Words m to m + L - 1 use the reset value of S,         Model test of the restart; bench run mode_change.
       the IIR state used by words m to m + L - 1.                     selected by word index.
=====  ====================================================  ========  =====================================================  =================================================
