006: slew ECO and sign-off pass
===============================

Run 005 failed only ``electrical``: 30 pins over the 0.32 ns slew limit at
SS. All of them were loads of two scan-enable nets, each driven by an
``INVx1`` over about 70 um of wire. The timer leaves pins under case
analysis out of its slew report, so timing repair never saw them; sign-off
checks them anyway.

The ECO stage (``flow/eco.tcl``, ``12_eco``) lists the violators with the
case analysis lifted, sizes each weak driver to drive 3 (here ``rebuffer3454``
and ``rebuffer7``, ``INVx1`` to ``INVx3``), reroutes only those nets with every
other cell locked, refills and checks DRC. It takes about 40 s.

``make signoff SIGNOFF_ARGS=--record`` on commit cdff72b then rebuilt the
ECO stage, GDS and picture, ran the project's checks (all passed) and the
sign-off command::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       19 of 19 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS scad_wbe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 005
     - Run 006
   * - Pins over the slew limit, SS
     - 30
     - 0
   * - Setup slack, SS (ns)
     - 0.0454
     - 0.0454
   * - Hold slack, FF, shift / func (ns)
     - 0.0056 / 0.0073
     - 0.0050 / 0.0073
   * - Static IR drop (%)
     - 1.21
     - 1.21
   * - Router and DRC markers
     - 0 / 0
     - 0 / 0

Not checked by sign-off and left open: hold in shift mode at FF is met by
5.0 ps only; the SRAM timing views are typical only, so the paths through
the macros are estimates; sign-off's DRC ran on 69 of the die's 345 windows.
