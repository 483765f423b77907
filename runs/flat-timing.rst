Flat timing of the frozen design
================================

``make check-flat`` timed the whole hierarchy flat: every level's final netlist from
the runs of ``signoff-frozen`` (commit ``259e60c``), each of the five partition
instances with its own extracted parasitics, propagated clocks, 5% derates and the
specification's uncertainty, at SS and FF in both modes.

============ ======= ============ =========== ===================================
Corner       Mode    Setup (ps)   Hold (ps)   Top's view-based slack (setup, hold)
============ ======= ============ =========== ===================================
SS           func    +27.2        +20.9       +63.3, +22.9
SS           shift   +706.1       +23.6       +706.1, +22.9
FF           func    +162.6       +7.2        +164.7, +7.2
FF           shift   +859.9       +7.2        +859.9, +7.2
============ ======= ============ =========== ===================================

Every corner and mode passes with no negative endpoint. Flat setup at SS is 36 ps
worse than the top's view-based figure, because flat timing also sees the paths inside
the partitions, whose own runs gave +22.8 (lane) and +34.8 ps (array). Hold at FF is
the same 7.2 ps both ways, so the partitions' fast views hide no hold miss at the top.
