=====================================
Scan output gate, placement runs
=====================================

The four-state run of the placed netlist at 6845584 left ``scan_out[7:2]``
unknown after reset, because the last flop of those chains has no reset.
Commit 79f000a gated each scan output with ``scan_en``. The placement run at
ad23273, which carried that gate, then reported one path far out of range.

::

  Startpoint: scan_en (input port clocked by clk)
  Endpoint: scan_out[8] (output port clocked by pclk)
     444.4  454.1 v input external delay
      27.0  562.8 v scan_out_gate_8/Y (AND2x4_ASAP7_75t_SL)
    1100.0 1100.0   max_delay
  -2000.0 -900.0   output external delay
                 -1487.5   slack (VIOLATED)

The gate made a port-to-port path from ``scan_en``, which the functional
constraints leave free and time on ``clk``, to ``scan_out[8]`` on ``pclk``,
so the 1.1 ns crossing bound applied to it. Commit 2246199 drives the gate
from ``scan_mode`` instead. ``scan_mode`` is held by case analysis in both
modes, so the gate adds no timing path, and it is high in shift.

The table below compares the two placement runs (flow reports, slow corner,
ideal clocks).

.. list-table:: Placement before and after
   :header-rows: 1

   * - Commit
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Four-state run of the netlist
     - Shift simulation
   * - ad23273 (``scan_en`` gate)
     - -1,487.5
     - -1,487.5
     - +27.5
     - passed
     - passed
   * - 2246199 (``scan_mode`` gate)
     - +70.1
     - 0
     - +24.9
     - passed
     - passed

The shift simulation at 2246199 shifted 1,254 flops through each of the
eight ``clk`` chains and 156 through the ``pclk`` chain. The gate was not
checked in scan-mode timing at this stage, because the scan mode is timed
only at sign-off.
