signoff_run31: power at SS recorded
===================================

With the power at SS (signoff_run30), the figure that ``runs/signoff.csv``
held from signoff_run29, 251.03 mW at TT, lies 3% from the new one, beyond
the record check's 2%. ``signoff run signoff/trc.toml --only power --record``
on the same layout renewed it (commit d2b9cd4)::

  PASS  power        4 of 4 items passed, 569 s
  N/A   record       1 figures were written to runs/signoff.csv, not compared
  figures: power_mw=243.46

The power is that of signoff_run30 to the hundredth.
