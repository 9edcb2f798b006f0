r16: the top's estimates on M4 and M5 wire values
=================================================

The top's cells by kind in r15 (``make cell-kinds-mqe_engine``) showed 6,114
timing repair buffers and 510 repeaters, all from placement. The platform's
estimates price every signal wire near M3 (32 ohm/um), while the top's long
nets run along the spine and up the channels on M4 and above (20 ohm/um on M4
and M5, 12 on M6 and M7). The top's flow now reads the platform's values and
then ``set_wire_rc -signal -layers {M4 M5}`` (``LAYER_PARASITICS_FILE``), so
every stage's estimates, repairs included, see those wires. The bank keeps the
platform's values, as its nets are short.

The top was built again on commit 068cb7d with the change in the working tree,
on the bank of r15.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top r15
     - Top r16
   * - Cells
     - 35,861
     - 33,541
   * - Hold buffers
     - 3,666
     - 2,077
   * - Repeaters at placement
     - 510
     - 107
   * - Timing repair buffers at placement
     - 6,114
     - 6,061
   * - Clock buffers
     - 864
     - 544
   * - Setup, hold (flow, ps)
     - +65.4, +11.5
     - +103.0, +13.7
   * - Setup, hold (sign-off, ns)
     - passed
     - +0.111, +0.006

Sign-off's slack, electrical, corners and structure checks passed, the least
hold being ``in_data[247]`` into ``u_ingress.u_west.skid_data[247]`` at FF.
Flat timing of the engine with its banks met in both modes at every corner:
least setup +0.0155 ns (func SS), least hold +0.0086 ns (func FF). The timing
repair buffers that placement adds stayed. The timing-driven global placement
inserts them in its own repair (``Timing-driven: repair_design delta area:
529.327 um^2 (+12.63%)``), and 5,907 of them stand in the spine, where the 256
ingress bits and the eight banks' result buses run. Which of them a looser
placement could spare was not tried.
