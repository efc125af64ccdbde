RTL freeze
==========

The RTL is frozen at commit ``5e4897a``, the last commit that changed ``rtl/``. The layout of run signoff-2 is
built from it by ``make signoff`` in a clean checkout.

Why now
-------

The runs that followed the last RTL change ask for no further one:

- The setup miss of signoff-1 (``u_decoder.forward_amount`` into a lane's ``shifted_read``) came from a late
  clock leaf at the launching flop, 105 ps of skew against the capture, and not from logic depth. With ideal
  clocks the placed design had at least 77 ps to spare on every path. It is repaired in layout.
- The hold misses are short lane paths after routing, the slew misses are scan hops, and both are repaired in
  layout.
- The gate simulation and ``rtl`` misses of signoff-1 came from a layout older than the RTL. On the layout of
  signoff-2 all ten bench runs pass on the synthesized and the final netlist, and ``rtl`` and ``equiv`` pass.
- The functional bench passes, with 30 of 30 mutants caught and 98.8% of lines and 97.3% of branches covered
  (``signoff run --only lock,design,bench,coverage,mutants`` at commit ``c804530``). Coverage and mutants run in
  CI with every submission.

After freeze
------------

An RTL change needs a reason from a report, a review or a failing test. Each one is listed below with that reason
and the run that showed it, and the layout is rebuilt from synthesis.

None so far.
