.. ----------------------------------------------------------------------------
.. eco-4.rst  Hold figure of the ECO stage against sign-off
.. ----------------------------------------------------------------------------

==========================================
Run eco-4: ECO hold sessions on drt-2
==========================================

Run eco-3 timed hold at FF on the routed database of run drt-2 and read
+0.6 ps in mode func and +6.4 ps in mode shift, where sign-off (run
signoff-2) read +6.1 ps in both. The worst path in every case runs from
``scan_in[11]`` through its port buffer to the scan input of
``u_correlator/g_tap[1].u_tap/product_sum[7]``. Libraries, extraction,
derates, uncertainty, drivers and the path's own delays were the same in
both settings. Run eco-4 repeated the ECO's sessions with one change at a
time on 4 threads.

Causes
------

The input delay of every port budget is referenced to the register that is
nearest the mean clock arrival (``at_mean_arrival`` in the SDC). The ECO
read the SDC before the SPEF, so that register was chosen on clock arrivals
without wires. In func it picked ``u_cancel/u_slice_7/taps[106]`` (early
arrival 150.6 ps), where sign-off picks
``u_output_crossing/u_fifo/memory[11][9]`` (156.1 ps), and the scan input
launched 5.5 ps earlier.

In shift mode ``scan_en`` is held at 1, and OpenSTA then passes no rising
clock edge through an ICG of the kit's Liberty, whose CLK to GCLK fall arc
carries the condition ``(ENA) + (!ENA * SE)``. 1,948 register clock pins
had no clock arrival, and 13,522 hold endpoints were timed against 18,058 in
sign-off. Sign-off reads copies of the sequential libraries without that
condition.

The following table gives hold at FF on ``clk_mod``, with one change at a
time.

==========================================  =======  =======  ==============
Session                                     func     shift    Hold endpoints
==========================================  =======  =======  ==============
ECO as in eco-3                             +0.62    +6.35    18,059 / -
Sign-off's libraries alone                  +0.62    -        -
Sign-off's clock and analysis settings      +0.62    -        -
Sign-off's flat database and SPEF           +0.62    -        -
SPEF read before the SDC                    +6.12    +7.78    18,059 / 13,522
SPEF first and sign-off's libraries         +6.12    +6.12    18,059 / 18,058
Sign-off (signoff-2)                        +6.122   +6.122   18,059 / 18,058
==========================================  =======  =======  ==============

Fix
---

``flow/eco_hold.tcl`` reads the SPEF before the constraints and again after
them, so that the reference register is chosen on extracted arrivals and
the ports' loads are timed. ``flow/backend.mk`` writes the ECO's copies of
the FF sequential libraries without the ICG condition, and the hold
sessions read them. With both, the ECO's sessions read::

    fast  clk_mod  hold  WNS      6.1 ps  TNS        0.0 ps  failing endpoints 0
    fast  clk_fe   hold  WNS      9.5 ps  TNS        0.0 ps  failing endpoints 0

in both modes, and 0 endpoints at or below 0 ps, as in eco-3.

Not checked
-----------

The ECO judges hold at FF only, while sign-off also times SS and TT. The
stages that read the constraints before any parasitics (clock tree, route,
views) also pick their reference register on arrivals without wires. No
stage was rerun, and ``7_final`` is unchanged.
