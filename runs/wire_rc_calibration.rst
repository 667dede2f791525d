Signal wire calibration
=======================

The flow estimates signal wires at placement and at the global route with
the platform's per-layer figures (``setRC.tcl``), and times the routed
design on its extraction (``rcx_patterns.rules``). On the partition with the
new flow (runs/seventh_pass.rst, "Partition with the new flow") the detailed
route lost about 46 ps of setup against the global route's estimate on the
worst endpoints. This run compares both estimates with the extraction net by
net, fits per-layer figures, and puts them in ``flow/rc_calibration.tcl``.

Every figure below comes from that run's ``grt.odb``, ``route.odb`` and
``route.spef``, copied unchanged into ``build/pim_partition``. No stage of
the flow was run again with the calibration.

Commands
--------

::

    LEVEL=pim_partition WIRE_RC_OUT=build/pim_partition/wire_rc/kit WIRE_RC_STAGE=route WIRE_RC_CALIBRATION=0 \
      openroad -threads 3 -exit scripts/wire_rc_nets.tcl
    LEVEL=pim_partition WIRE_RC_OUT=build/pim_partition/wire_rc/kit WIRE_RC_STAGE=grt WIRE_RC_CALIBRATION=0 \
      openroad -threads 3 -exit scripts/wire_rc_nets.tcl
    python3 scripts/wire_rc_fit.py build/pim_partition/wire_rc/kit build/pim_partition/route.spef \
      --write flow/rc_calibration.tcl
    LEVEL=pim_partition ESTIMATE=global_routing|placement ESTIMATE_RC=kit|flow/rc_calibration.tcl \
      ESTIMATE_OUT=... openroad -threads 3 -exit scripts/estimate_error.tcl
    python3 scripts/estimate_error.py ...

``make wire-rc-calibration`` and ``make estimate-error`` run the same
commands. Both were run last, with ``THREADS=3``: the first wrote
``flow/rc_calibration.tcl`` unchanged, and the second gave every figure of
the table below. ``scripts/wire_rc_nets.tcl`` writes each net's per-layer length in
the global and the detailed route, and each estimate written as SPEF once
with the kit's figures and once per layer with unit figures, so that the
totals of every net give the lengths and vias that the estimate itself uses.
``scripts/wire_rc_fit.py`` reads these and the extraction, and fits the
extracted capacitance and resistance of the signal nets against them by
least squares, each net weighted by the inverse of its length. Nets with less
than 20 um of estimated wire are left out of the fit, and clock nets are
left out throughout. ``scripts/estimate_error.tcl`` times the 3,000 worst
endpoints of each path group on one estimate and on the extraction of the
same netlist, and splits each path into its launch clock arrival, cell
delays, wire delays, capture clock delay and setup time.

Diagnosis
---------

The global route and the detailed route agree on the long nets. Of the
11,475 signal nets with 20 um or more of estimated wire, none routed more
than 20% longer than its estimate and one more than 10%, and the routed
length is 3 to 4% below the estimate. Only the short nets differ much: the
estimate counts whole routing cells and pin stubs, and nets under 5 um route
at 0.65 of their estimated length. The detailed route moves wire from M2 to
M4 (220,333 um of M2 and 103,002 um of M4 estimated against 109,315 um and
135,065 um routed) and uses more vias, 1,040,107 against about 877,000 in the
estimate, and 1.5 to 1.9 times as many on nets over 20 um.

The per-micron figures are the cause. From ``wire_rc_fit.py``::

    extraction per routed um, nets of 20 um or more, over the kit:
                                            M2     M3     M4     M5     M6    via
      capacitance                        1.087  1.199  1.051  1.212  1.044
      resistance                         0.664  0.861  0.867  0.957  0.884  1.012
    extraction per estimated um, 11475 nets of 20 um or more, over the kit:
      capacitance                        0.901  1.157  1.063  1.205  1.021
      resistance (kit vias)              0.820  0.967  1.090  0.970  0.988

The extraction puts 14 to 17% more capacitance on a routed micron than the
kit's figures (20% on M3 and M5), at every net length. On the 1,158 nets of the
300 worst extracted paths (listed once from the same timing, weighted by the
paths through them) the extracted capacitance is 1.113 times the estimate,
which is 1.160 for the figures and 0.96 for the shorter routed wire, so the
figures explain the whole capacitance error and length slightly offsets it.
The extracted wire resistance per micron is lower than the kit's, but the
extra vias (17.2 ohm each, which the extraction reads from the database)
bring the totals back to the estimate's on long nets, within 3% on the worst
paths' nets.

On the endpoints the wire delays carry the error (global route, kit
figures)::

    worst 300 by extraction:
      slack    extracted minus estimate: mean  -46.1 ps, deviation  15.1 ps
      launch   extracted minus estimate: mean   12.5 ps, deviation   4.0 ps
      cell     extracted minus estimate: mean    7.7 ps, deviation  10.3 ps
      wire     extracted minus estimate: mean   44.7 ps, deviation  19.3 ps
      capture  extracted minus estimate: mean   19.0 ps, deviation   3.3 ps

The placement estimate is further off, because its one figure for all layers
(0.0323 kohm and 0.173 fF per um) is below the extraction per Steiner micron
(1.19 and 1.23 times).

Fix
---

``flow/rc_calibration.tcl`` holds the fitted figures of M2 to M6 and of the
placement estimate's signal wires. It is generated by
``scripts/wire_rc_fit.py`` and sourced right after ``setRC.tcl`` in
``open_stage``, ``flow/views.tcl`` and ``flow/eco_swaps.tcl``. The flow's
stages that use it list it among their inputs.

========  ====================  ====================
layer     resistance (kohm/um)  capacitance (fF/um)
========  ====================  ====================
M2        0.0379 (kit 0.0462)   0.166 (kit 0.185)
M3        0.0351 (kit 0.0363)   0.178 (kit 0.154)
M4        0.0221 (kit 0.0203)   0.201 (kit 0.189)
M5        0.0187 (kit 0.0193)   0.207 (kit 0.172)
M6        0.0117 (kit 0.0119)   0.180 (kit 0.176)
signal    0.0385 (kit 0.0323)   0.213 (kit 0.173)
========  ====================  ====================

The vias keep the kit's figures. ``set_layer_rc`` writes them into the
database, where the extraction reads them, so a change would move the
extraction as well. The layer figures do not reach it: an extraction of
``route.odb`` with M2 to M6 set to 0.09 kohm and 0.4 fF per um wrote a SPEF
identical to ``route.spef`` apart from its date. M7 keeps the kit's figures,
since the partition routes nothing on it.

Results
-------

Extracted minus estimated setup slack, ps, SS:

================================  ===========  ===========  ===========  ===========
figure                            global route global route placement    placement
                                  kit          calibrated   kit          calibrated
================================  ===========  ===========  ===========  ===========
all endpoints, mean               -15.7        +0.2         -50.1        +6.9
all endpoints, deviation          22.8         17.6         38.8         29.3
worst 300, mean                   -46.1        -18.2        -116.4       -36.7
worst 300, wire delay part        +44.7        +39.3        +67.9        +33.3
worst slack, estimate             -69.0        -87.1        -5.8         -66.3
================================  ===========  ===========  ===========  ===========

The extraction's worst slack is -82.1 ps throughout. The lists hold 3,079
and 3,102 common endpoints on the global route and 2,757 and 2,893 on the
placement. Per net, the calibrated global-route estimate matches the
extracted capacitance and resistance of the nets over 5 fF within 0.1%
(1.118 and 0.959 of the extraction with the kit's figures).

Open
----

The worst 300 endpoints still read 18.2 ps worse extracted than estimated.
Their wire delays stay 39.3 ps short, although the totals of their nets now
match: the sinks' Elmore delays (wire only, coupling grounded) read 1.17 to
1.33 times the calibrated estimate, so the detailed route's resistance sits
nearer the drivers than the estimate's. A fit of the layer resistances to
these sink delays (``--delays``, from ``WIRE_RC_STAGE=delay``) gave 1.24,
1.28, 1.10, 1.33 and 0.91 of the kit on M2 to M6 and overshot: mean +18.5 ps,
worst 300 +11.7 ps, estimate's worst slack -142.2 ps. It was not adopted.

The estimate's clock wires follow the layers too. The clock nets' extracted
capacitance is 0.989 of the kit estimate and 0.933 of the calibrated one, so
the global route's clock arrivals moved from 11 to 16 ps early to 10 to 19
ps late against the extraction. The capture clock's lead over the launch
clock is now 9.2 ps larger extracted than estimated on the average endpoint
(4.7 ps before), which costs hold by that much on the routed design
compared with the global route's view. The placement estimate's clock wires
take M5's figures (``set_wire_rc -clock -layer M5``) and so change with it.
The top's trunk keeps ``trunk_clock_wire_rc``.

Not checked: the top, where the same file applies but no routed top was
compared; a pass through the flow with the calibration, whose repairs will
now see larger wire loads from placement on.

The fault cases ``tests/cases/estimate_error_unparsed.*`` (a short line) and
``tests/cases/wire_rc_truncated.spef`` (a SPEF cut inside a net) stop both
scripts with an error (``make check-wire-rc-fault``).
