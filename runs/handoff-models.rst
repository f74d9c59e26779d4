..
   ============================================================================
   handoff-models.rst : Liberty models and SPEF of the two-bank hand-off
   ============================================================================

==================================================
Hand-Off Run Record: Liberty models and parasitics
==================================================

1. Runs
=======

Release 1.0 handed over its Liberty models and SPEF without comparing them
with the block. Its run record left three points open: the models were
never timed against the flat block, the model writer leaves out exceptions
with ``-to`` or ``-through``, and both SPEF files came from one extraction.
The runs of the table settle them on layout route-61k-b.

============  =========  ========================================================
Run           Commit     What it did
============  =========  ========================================================
models-61k-b  86b1fe5    ``make handoff THREADS=3`` from an empty hand-off
                         folder, then ``make model-check-bad``
spef-61k-b    86b1fe5    ``handoff_views.py spef`` on the hand-off SPEF of
                         models-61k-b against the sign-off SPEF of pass-61k-b
============  =========  ========================================================

Both ran with only the documents of this record edited in the tree, so the
manifest names the commit as ``86b1fe5...-dirty``.

2. The model flow
=================

The hand-off writes each model in a layout session of its own, with one
corner's cells and SPEF loaded, so the fast model cannot take the slow
clock-to-output. Its constraints (``constraints/gtt_model.sdc``) read the
functional SDC with ``set_driving_cell`` made a no-op, so no arc counts a
driver in front of ``clk``. Both were confirmed before the check was
written: with the model's SDC an input and ``clk`` have a slew of 0 at the
port, and with the functional SDC the input has 11.2 ps and the reference
register 26.7 ps more clock latency.
Reading the SPEF again after the SDC, which the flat session does, wrote a
slow model equal to the committed one byte for byte. The flow was therefore
left as it was.

3. The check
============

``flow/handoff_flat.tcl`` times the routed block at one corner with the
model's SDC and the routed SPEF. Every port delay is set to 0 against the
clock edge at the clock port, where the model's arcs count from, and the
worst path of each port and path group is written once with the derates and
once without. ``scripts/model_check.py`` reads the Liberty tables at an ideal
edge and 4 fF outside each output and compares them arc by arc. The hold
margin of the path report counts against the required time, as the setup
margin does. All hold paths give the same 8 ps of uncertainty when read so,
and the check fails if they do not.

The check's report of run models-61k-b at SS reads, in part:

::

    corner group      arc                  arcs  only    model - block        underated          derated
    slow   client in  setup                 800     0     -0.1    +0.1    +12.5   +27.0                -
    slow   client in  hold                  800     0     -0.1    +0.1    +19.0   +26.4                -
    slow   client out clock to out, late    672     0    -32.6   -22.8     -0.0    +0.9     -0.0    +0.9
    slow   AXI out    clock to out, late     55     0    -39.0   -22.6     +0.1    +1.1     +0.1    +1.1
    slow   resets     setup                   0     2                -                -                -
    model-check: PASS, 6476 arcs at slow and fast, 0 misses

The table sums the outcome at both corners, signed as in the check so that
a positive value is a model tighter than the block. The Orographic-GTT
Integration, section 8.3, gives every interface.

======================================  ===============  ===============
Model against block                     SS (ps)          FF (ps)
======================================  ===============  ===============
Setup and hold, every input             -0.1 to +0.1     -0.1 to +0.1
Clock to output, late, every output     -39.0 to -11.4   -22.4 to -6.4
Clock to output, early, every output    -36.6 to -10.9   -21.0 to -6.2
Clock to output, derated                -0.0 to +1.1     -0.0 to +0.5
======================================  ===============  ===============

The setup and hold arcs hold the block's derates, and the clock-to-output
arcs hold none, so a top must derate the block instance as the block's
constraints do. The resets keep the recovery check at their synchronizers
as a setup arc, where the block bounds them by a maximum delay. The four
exceptions that the writer leaves out lie between ``clk`` and ``ring_clk``,
and no port arc crosses between the two clocks.

The whole hand-off from an empty hand-off folder took 164 s with the bad
inputs, and its LEF, both Liberty files, both SDC files and the pin file
equal ``views/`` byte for byte. ``make model-check-bad`` failed on each case
as it must:

::

    model-check-bad: unparsed failed as it must: model-check: FAIL .../unparsed/gtt_slow.lib:15170: expected ':' or '(', found 'setup_rising'
    model-check-bad: stray failed as it must: model-check: FAIL .../stray/flat_slow.txt:3: unparsed line 'stray line'
    model-check-bad: missing failed as it must: model-check: FAIL .../missing/gtt_fast.lib is missing or empty
    model-check-bad: swapped failed as it must: model-check: FAIL, 6476 arcs at slow and fast, 6472 misses

4. Parasitics
=============

The hand-off extracts the routed layout once with the platform's
``rcx_patterns.rules`` and copies ``gtt_slow.spef`` to ``gtt_fast.spef``.
The sign-off extracts again with the same rules and its own via
resistances, and its SS, TT and FF files are also one extraction. Run
spef-61k-b compared the two:

::

    The slow and fast files are identical.
    gtt_slow.spef                   76671      193.765       37148188
    SS.spef                         76575      180.416       37777056
    SS.spef against gtt_slow.spef over 76575 common nets: capacitance x 0.9311, resistance x 1.0169

The cause of the 6.9% of capacitance was not traced.

5. What was not checked
=======================

* The check compares the models with the block alone. No top read the LEF,
  the models or the SPEF, and ``gtt_lvs.v`` was not used in an LVS.
* The block's paths are read from the timer's path report, which gives four
  digits, so differences under 0.2 ps are rounding.
* The comparison covers the functional mode at SS and FF, the corners of
  the models. The shift mode has no model.
* The figures are those of route-61k-b. The clock-tap step is being
  reworked, and the check must be run again on the release layout.
