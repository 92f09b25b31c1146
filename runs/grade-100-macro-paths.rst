SRAM paths of the 100 MHz grade
===============================

``make GRADE=100 macro-paths`` on the routed layout of commit 00f4790 (the
layout that the grade's sign-off judged): worst setup and hold slack of
every SRAM's read (through ``A_DOUT``) and write (into its inputs), in ns,
at 10.0 ns with the functional constraints. The slow corner reads the
maximum-RC view, the fast corner the minimum-RC view. "Clock" is the SRAM's
clock arrival, "capture" the mean arrival of its read-capture registers,
and "lead" their difference (design review, GR-1 and GR-2).

The report (``build/seabed_ofdm_100/reports/macro_paths.txt``)::

    slow_1p08V_125C max  macro                              read_setup  read_hold write_setup write_hold    clock  capture   lead
    slow_1p08V_125C max  u_chain0.u_buffer.u_buf0.u_macro        0.617      7.646      7.135      0.312    1.366    2.417  1.051
    slow_1p08V_125C max  u_chain0.u_buffer.u_buf1.u_macro        0.596      7.638      6.494      0.270    1.366    2.417  1.051
    slow_1p08V_125C max  u_chain0.u_kernel.u_kern0.u_macro       2.071      6.056      6.197      0.510    1.429    2.462  1.033
    slow_1p08V_125C max  u_chain0.u_kernel.u_kern1.u_macro       2.003      6.069      6.934      0.342    1.429    2.462  1.033
    slow_1p08V_125C max  u_chain1.u_buffer.u_buf0.u_macro        0.613      7.617      6.521      0.298    1.363    2.435  1.072
    slow_1p08V_125C max  u_chain1.u_buffer.u_buf1.u_macro        0.606      7.608      6.761      0.269    1.362    2.435  1.074
    slow_1p08V_125C max  u_chain1.u_kernel.u_kern0.u_macro       1.949      5.967      6.208      0.536    1.374    2.470  1.096
    slow_1p08V_125C max  u_chain1.u_kernel.u_kern1.u_macro       1.937      6.000      7.230      0.354    1.373    2.470  1.097
    fast_1p32V_m40C min  macro                              read_setup  read_hold write_setup write_hold    clock  capture   lead
    fast_1p32V_m40C min  u_chain0.u_buffer.u_buf0.u_macro        6.334      2.768      8.636      0.112    0.557    0.987  0.431
    fast_1p32V_m40C min  u_chain0.u_buffer.u_buf1.u_macro        6.324      2.765      8.443      0.100    0.557    0.987  0.431
    fast_1p32V_m40C min  u_chain0.u_kernel.u_kern0.u_macro       6.907      2.172      8.343      0.174    0.595    1.006  0.411
    fast_1p32V_m40C min  u_chain0.u_kernel.u_kern1.u_macro       6.885      2.178      8.612      0.114    0.594    1.006  0.411
    fast_1p32V_m40C min  u_chain1.u_buffer.u_buf0.u_macro        6.329      2.765      8.461      0.111    0.557    0.994  0.438
    fast_1p32V_m40C min  u_chain1.u_buffer.u_buf1.u_macro        6.334      2.757      8.542      0.102    0.556    0.994  0.438
    fast_1p32V_m40C min  u_chain1.u_kernel.u_kern0.u_macro       6.892      2.118      8.356      0.202    0.566    1.024  0.458
    fast_1p32V_m40C min  u_chain1.u_kernel.u_kern1.u_macro       6.897      2.131      8.668      0.140    0.566    1.024  0.458

Reading
-------

* Every read meets setup: the 2048x64 reads by 0.596 to 0.617 ns at the
  slow corner, the 1024x64 reads by 1.94 to 2.07 ns. The plan's figure was
  about +0.6 ns for the 2048x64 read with about 1.0 ns of lead; the lead
  measured is 1.033 to 1.097 ns at the slow corner.
* At the fast corner the lead is 0.411 to 0.458 ns: the branch's gate and
  buffers speed up less than the registers' deeper subtree does.
* Write setup is 6.197 ns or more at the slow corner, against the plan's
  estimate of about 6.2 ns.
* Read hold is 2.118 ns or more at the fast corner (1.2: 2.4 ns or more,
  with a smaller lead).
* Write hold is 0.269 ns or more at the slow corner and 0.100 ns or more at
  the fast one. No hold buffer or delay cell drives an SRAM input in this
  layout (a count over the final DEF's nets; the 1.2 layout has 317), and
  none was needed: no report shows a hold miss at an SRAM pin.

Not read here: the sign-off's own extraction, which judges the whole
design's hold (``runs/release-5.rst``).
