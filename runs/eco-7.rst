ECO 7: long routed wires split in the ECO stage
================================================

Run signoff-3 ended with one data slew miss: 331.7 ps against the kit's 320 ps at SS on ``_87225_/A``. Its net,
net3688, runs from a ``BUFx5`` that placement repair put at x 12 um to gates at x 88 and 135 um, and its routed
wire held 42.9 fF, where the flow estimates signal wires at 0.17 fF/um (about 23 fF for this one). The ECO
stage's ``repair_design`` found the pin over its limit but buffers a net on estimated wires, so it left the net
alone.

Fix
---

After ``repair_design``, the ECO stage (``flow/eco.tcl``, "LONG ROUTED WIRES", commit ``66efc07``) reads the
slew of every load on each net whose pins span more than 30 um. Nets that repair did not touch still carry
their routed parasitics there. Loads over 95% of the limit (304 ps) move to a new ``BUFx4`` placed halfway
between the driver and their centre.

Run
---

The ECO stage of commit ``66efc07`` ran at 8 threads on the routed database of run route-6, the one that
signoff-3's ECO round started from (1,890 s, peak 29.7 GB). Excerpts of its log::

    [INFO RSZ-0034] Found 28 slew violations.
    [INFO RSZ-0038] Inserted 27 buffers in 28 nets.
    Long routed wire: net3688, 1 loads up to 334.7 ps, buffer at (73.3, 83.0) um
    Long routed wires split: 1
    ECO cells changed: 471, cells touched: 910, nets rerouted: 2006
    [INFO DRT-0199]   Number of violations = 0.
    worst slack max 24.79
    worst slack min 9.44

The stage's closing report lists no pin over the slew, capacitance or fanout limit on the extracted wires.
The buffer landed at (75.0, 83.2) um. Net3688 now holds 16.7 fF and the slews at SS read 71.9 ps at
``_87225_/A``, 73.5 ps at ``_87212_/B`` and 70.6 ps at the new buffer's input (``report_slews`` on the
ECO database with its SPEF).

This run was not signed off on its own: the same flow runs from an empty build folder in a fresh clone of the
commit for the full sign-off.
