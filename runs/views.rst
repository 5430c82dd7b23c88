.. ============================================================================
.. views.rst   Timing models with earliest and latest arcs
.. ============================================================================

===========================================
Timing models with earliest and latest arcs
===========================================

1 Fault in release 1.0
======================

The timing models of release 1.0 came from one ``write_timing_model`` call
for each mode and corner. OpenSTA gives every clock-to-output arc of such a
model the latest arrival at the output, and a top level that reads the one
library for setup and hold alike times hold at the slice's outputs with
that late arrival. The abstract check of release 1.0 compared ``func`` at SS
only and kept output hold out of its verdict. On run F4 it printed the
following line and passed::

    Output hold reads up to 29.40 ps better in the model than flat (scan_out[9]).

The input setup and hold arcs were not affected, because each is built from
the paths of its own check and the top reads it for that check only, and
section 3 finds them within 0.01 ps of flat. The clock latencies of the
model already come as ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs.

2 Change
========

``flow/views.tcl`` now writes two libraries for each mode and corner in one
session. The max library is the ``write_timing_model`` output. The script
then reads the clock-to-output arcs back from it, times the earliest and
latest arrival at each output from its launching clock (without derates,
as the model is built, and with the output captured by the same clock), and
writes the min library: a copy in which each such arc's ``cell_rise`` and
``cell_fall`` values are moved by the earliest less the latest arrival. The
two libraries therefore have the same arcs in the same order and pair up
when read with ``read_liberty -max`` and ``-min``. The script refuses a
model with a combinational or falling-edge arc, which it does not follow.
It printed the following lines on the database of F4::

    views_func_SS        122 clock-to-output arcs, earliest up to 29.81 ps ahead of latest (scan_out[9])
    views_func_TT        122 clock-to-output arcs, earliest up to 21.05 ps ahead of latest (scan_out[9])
    views_func_FF        122 clock-to-output arcs, earliest up to 16.28 ps ahead of latest (scan_out[9])
    views_scan_shift_SS   86 clock-to-output arcs, earliest up to 29.57 ps ahead of latest (scan_out[3])
    views_scan_shift_FF   86 clock-to-output arcs, earliest up to 16.20 ps ahead of latest (scan_out[3])

The max libraries are the release 1.0 libraries with a new library name.

``scripts/check_abstract.tcl`` now runs for each of the five models, in two
sessions each: the flat netlist with its SPEF and the kit's libraries of the
corner, then the max and min libraries in a wrapper under the constraints
that the flat session wrote. Both sides drop the driving cell and the output
load and take the input slews at which the model was characterized, so the
comparison no longer depends on the port environment. The check of release
1.0 had compared with the constraints' driver on the flat side, where the
port net's RC made the first ``clk_ring`` buffer 5.1 ps slower than the ramp
of the model, and allowed 6 ps in either direction for it. A port fails
when the model reads more than 5 ps better than flat in setup or in hold, or
when only one side times it. Each run prints one FAIL line a failing port
and a summary of the largest optimism and pessimism for setup and hold.
``make check-abstract-bad`` runs the release 1.0 form (the max library read
as both) at FF, which must fail on hold, and a model without the arcs of
``rpt_valid`` at SS, which must fail on setup.

3 Before and after
==================

The largest difference between model and flat slack, on the database of
F4 under the new check, is given in the following table. Before is the
release 1.0 form, the max library read for both checks; after is the pair.
A positive figure is optimism of the model.

============== ============== ============= ============= ============= ============
Mode, corner   Setup, before  Setup, after  Hold, before  Hold, after   Hold failing
                                                                        before
============== ============== ============= ============= ============= ============
func, SS       0.01 ps        0.01 ps       28.54 ps      0.01 ps       122 of 122
func, TT       0.01 ps        0.01 ps       20.56 ps      0.00 ps       122 of 122
func, FF       0.01 ps        0.01 ps       16.08 ps      0.01 ps       122 of 122
scan_shift, SS 0.01 ps        0.01 ps       27.80 ps      0.01 ps       86 of 86
scan_shift, FF 0.01 ps        0.01 ps       15.75 ps      0.00 ps       86 of 86
============== ============== ============= ============= ============= ============

The largest pessimism after the change is 0.01 ps in every mode and
corner. In ``scan_shift`` the functional inputs reach only deselected scan
muxes and are untimed on both sides, which the check counts and passes.
A session that read the SS and FF pairs of ``func`` as two corners
(``define_corners SS FF``, each pair with ``read_liberty -corner -max`` and
``-min``) gave the same slacks at ``scan_out[9]``, ``m_axis_h_tdata[3]``,
``ring_in_ready`` and ``rpt_valid`` as the one-corner check, to 0.01 ps.

4 Not checked
=============

- The check runs at the one input slew and zero output load at which the
  models were characterized. Another slew at the top moves only the first
  stage inside the block, which the model does not follow, and the
  clock-to-output tables over load come from the output driver's own table
  and were compared at zero load only.
- The min library keeps the transition tables of the max library, so the
  slew that a hold path sees at the top is that of the latest path.
- Both sides leave out the global derates, as ``write_timing_model`` does.
  How the top's derates act on the model's arcs against the cells inside
  was not compared, nor were CRPR effects between the block's clock tree
  and the top's.
- There is no ``scan_shift`` model at TT, as in release 1.0.

5 Run F5 and release 1.0.1
==========================

F5 is a clean clone of commit 703d049, built from an empty ``build/`` by
``make signoff SIGNOFF_FLAGS=--release`` in 9,475 s. The flow repeated F4:
detailed routing took 2,014 s, the ECO placed 5 hold buffers, and its route
stopped once with DRT-1231 on the same scan enable pin as in F4 and passed
on the second attempt::

    5_5_eco attempt 1: coef_ring_rdata\[155\]$_DFF_P_ SE lost its access point

Every sign-off figure equals F4's (setup +27.4 ps at SS, hold +7.0 ps at
FF, 6,958.7 um2 of cells, 61.07 mW), and the command's record check
compared them with ``runs/signoff.csv``::

    PASS  faults       4 of 4 items passed, 1351 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS grapnel_mod: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The model check gave the figures of section 3, after the change, for all
five models, and both failing cases were rejected::

    PASS summary        func FF hold, largest optimism 0.01 ps (scan_out[4]), allowed 5.0 ps, largest pessimism 0.01 ps (m_axis_h_tuser[7])
    FAIL hold           m_axis_h_tvalid func FF 274.92 ps in the model, 264.54 ps flat, 10.38 ps optimistic
    check_abstract rejected the latest arcs for hold as expected
    FAIL setup          rpt_valid func SS timed in the flat netlist only
    check_abstract rejected the model without the arcs of rpt_valid as expected

The project's other scripts gave ``SCAN PASS 16 chains, 2637 bits compared
in 532 cycles``, ``FOURSTATE PASS`` with its missing-reset case failing,
``PASS insertion clk_sym 309.8 ps`` and ``PASS skew clk_sym 53.6 ps``, and no
FAIL line in the floorplan, LEF or SLVT checks. ``scripts/pin_table.tcl`` and
``scripts/clock_corners.tcl`` at SS, TT and FF were run on F5's final
database for the integration datasheet, and printed the same tables as on
F4's. The worst-path tables of section 3 of ``runs/rebuild.rst`` were read
on F3 and were not read again.
