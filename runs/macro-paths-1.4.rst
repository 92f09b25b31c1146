SRAM paths of release 1.4, both grades
======================================

``make macro-paths`` and ``make GRADE=100 macro-paths`` on the routed
layouts of commit bbbcdbd, rebuilt from the RTL on 2026-12-22 at 17:38
(``make gds`` and ``make GRADE=100 gds``, the GDS that the kit's extra DRC
rules check in ``runs/drc-extra-5.rst``), with the views from ``make
views``. Both grades clock their SRAMs from the branch above the unit gate
(design review AR-4). Each report gives the worst setup and hold slack of
every SRAM's read (through ``A_DOUT``) and write (into its inputs), in ns,
with the grade's functional constraints: the slow corner with the
maximum-RC SPEF, the fast corner with the minimum-RC SPEF. "Clock" is the
SRAM's clock arrival, "capture" the mean arrival of its read-capture
registers, and "lead" their difference. The figures equal those of the
layouts that ``runs/area-2.rst`` reports, which were built from the same
inputs.

85 MHz (``build/seabed_ofdm/reports/macro_paths.txt``)::

    slow_1p08V_125C max  macro                              read_setup  read_hold write_setup write_hold    clock  capture   lead
    slow_1p08V_125C max  u_chain0.u_buffer.u_buf0.u_macro        2.334      7.643      9.103      0.230    1.986    3.004  1.018
    slow_1p08V_125C max  u_chain0.u_buffer.u_buf1.u_macro        2.334      7.607      8.135      0.254    1.986    3.004  1.018
    slow_1p08V_125C max  u_chain0.u_kernel.u_kern0.u_macro       3.775      6.044      7.978      0.589    1.960    2.985  1.025
    slow_1p08V_125C max  u_chain0.u_kernel.u_kern1.u_macro       3.927      6.109      8.547      0.278    1.960    2.985  1.025
    slow_1p08V_125C max  u_chain1.u_buffer.u_buf0.u_macro        2.344      7.650      9.015      0.203    1.909    2.944  1.035
    slow_1p08V_125C max  u_chain1.u_buffer.u_buf1.u_macro        2.361      7.636      7.395      0.214    1.908    2.944  1.036
    slow_1p08V_125C max  u_chain1.u_kernel.u_kern0.u_macro       3.729      6.031      7.787      0.523    1.909    2.962  1.053
    slow_1p08V_125C max  u_chain1.u_kernel.u_kern1.u_macro       3.841      6.048      8.981      0.263    1.908    2.962  1.054
    fast_1p32V_m40C min  macro                              read_setup  read_hold write_setup write_hold    clock  capture   lead
    fast_1p32V_m40C min  u_chain0.u_buffer.u_buf0.u_macro        8.072      2.761     10.448      0.077    0.772    1.189  0.416
    fast_1p32V_m40C min  u_chain0.u_buffer.u_buf1.u_macro        8.075      2.768     10.152      0.085    0.772    1.189  0.416
    fast_1p32V_m40C min  u_chain0.u_kernel.u_kern0.u_macro       8.668      2.154     10.109      0.216    0.763    1.185  0.423
    fast_1p32V_m40C min  u_chain0.u_kernel.u_kern1.u_macro       8.711      2.176     10.316      0.106    0.762    1.185  0.423
    fast_1p32V_m40C min  u_chain1.u_buffer.u_buf0.u_macro        8.072      2.792     10.470      0.066    0.739    1.150  0.411
    fast_1p32V_m40C min  u_chain1.u_buffer.u_buf1.u_macro        8.078      2.785      9.973      0.068    0.739    1.150  0.411
    fast_1p32V_m40C min  u_chain1.u_kernel.u_kern0.u_macro       8.642      2.160     10.039      0.191    0.751    1.176  0.425
    fast_1p32V_m40C min  u_chain1.u_kernel.u_kern1.u_macro       8.680      2.158     10.439      0.085    0.750    1.176  0.425

100 MHz (``build/seabed_ofdm_100/reports/macro_paths.txt``)::

    slow_1p08V_125C max  macro                              read_setup  read_hold write_setup write_hold    clock  capture   lead
    slow_1p08V_125C max  u_chain0.u_buffer.u_buf0.u_macro        0.611      7.589      7.313      0.243    1.828    2.884  1.056
    slow_1p08V_125C max  u_chain0.u_buffer.u_buf1.u_macro        0.557      7.586      6.640      0.296    1.828    2.884  1.056
    slow_1p08V_125C max  u_chain0.u_kernel.u_kern0.u_macro       1.890      6.043      5.564      0.514    1.853    2.857  1.004
    slow_1p08V_125C max  u_chain0.u_kernel.u_kern1.u_macro       2.172      6.107      6.729      0.296    1.852    2.857  1.005
    slow_1p08V_125C max  u_chain1.u_buffer.u_buf0.u_macro        0.625      7.565      7.243      0.239    1.782    2.896  1.114
    slow_1p08V_125C max  u_chain1.u_buffer.u_buf1.u_macro        0.617      7.538      6.879      0.259    1.783    2.896  1.114
    slow_1p08V_125C max  u_chain1.u_kernel.u_kern0.u_macro       2.131      5.885      6.499      0.552    1.754    2.892  1.138
    slow_1p08V_125C max  u_chain1.u_kernel.u_kern1.u_macro       2.043      5.967      7.104      0.363    1.758    2.892  1.134
    fast_1p32V_m40C min  macro                              read_setup  read_hold write_setup write_hold    clock  capture   lead
    fast_1p32V_m40C min  u_chain0.u_buffer.u_buf0.u_macro        6.341      2.736      8.675      0.100    0.705    1.149  0.444
    fast_1p32V_m40C min  u_chain0.u_buffer.u_buf1.u_macro        6.316      2.735      8.471      0.118    0.705    1.149  0.444
    fast_1p32V_m40C min  u_chain0.u_kernel.u_kern0.u_macro       6.854      2.166      8.133      0.177    0.726    1.131  0.404
    fast_1p32V_m40C min  u_chain0.u_kernel.u_kern1.u_macro       6.941      2.187      8.540      0.105    0.726    1.131  0.405
    fast_1p32V_m40C min  u_chain1.u_buffer.u_buf0.u_macro        6.338      2.742      8.674      0.090    0.696    1.151  0.455
    fast_1p32V_m40C min  u_chain1.u_buffer.u_buf1.u_macro        6.338      2.732      8.540      0.099    0.696    1.151  0.455
    fast_1p32V_m40C min  u_chain1.u_kernel.u_kern0.u_macro       6.912      2.134      8.436      0.186    0.691    1.126  0.435
    fast_1p32V_m40C min  u_chain1.u_kernel.u_kern1.u_macro       6.899      2.145      8.676      0.116    0.693    1.126  0.433

Reading
-------

* Every read and write meets setup and hold at both corners of both
  grades. The binding path is the 2048x64 read at 100 MHz, +0.557 ns at
  the slow corner (``u_chain0.u_buffer.u_buf1``); at 85 MHz the same read
  keeps +2.334 ns.
* The lead is 1.018 to 1.054 ns (85 MHz) and 1.004 to 1.138 ns (100 MHz)
  at the slow corner, the specification's about 1.0 ns, and 0.411 to
  0.425 ns and 0.404 to 0.455 ns at the fast corner, where the branch's
  gate and buffers speed up less than the registers' deeper subtree.
* Read hold keeps 2.154 ns (85 MHz) and 2.134 ns (100 MHz) at the fast
  corner. Write hold is at least 0.066 and 0.090 ns at the fast corner.
* Hold fixing put 3 hold cells at SRAM inputs at 85 MHz (316 in all) and
  1 at 100 MHz (231 in all), a count over the final DEF's nets
  (``runs/area-2.rst``); by the same count release 1.2 had 302 at
  85 MHz, with the SRAMs on their unit gate.

Not read here: the sign-off's own extraction, which judges the whole
design's setup and hold (``runs/release-6.rst``).
