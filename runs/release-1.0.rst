Release 1.0: the release runs of the recovered tile and top
===========================================================

Release 1.0 is commit 1904b2e. At that commit, ``signoff run --release`` judged the two
delivered configurations, ``signoff/m2l_tile_vt.toml`` and ``signoff/m2l_top_vt.toml``, in
the project's own checkout, on the layouts that the clone of m2l_top-vt-02 had built at
4183588. The build is the same, because the commits after 4183588 changed only documents,
run records, ``runs/signoff.csv`` and ``signoff/pending``. The tile's run (``-j 6``) and a first
run of the top (``-j 8``) were started 20 s apart. That first top run failed two checks:
its levels check found no run that had judged the tile's GDS, and its record check read
92.259 mW of power against the recorded 206.29 mW, the engine without its eight tiles'
14.254 mW. A run empties its report folder as it starts, so the top's run most likely read
the tile's report while the tile's own run was still going; this was not traced further. The top's run was therefore started again once the tile's
had passed, alone at ``-j 14``.

Here, unlike in a clone, the lock check compares the locked limits, and the record check
holds the figures within 2% of ``runs/signoff.csv``, which the runs of m2l_tile-vt-01 and
m2l_top-vt-02 wrote.

Tile
----

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       18 of 18 items passed, 134 s
    PASS  slack        30 of 30 items passed, 168 s
    PASS  drc          3 of 3 items passed, 908 s
    PASS  ir           2 of 2 items passed, 1058 s
    PASS  mutants      2 of 2 items passed, 1631 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS m2l_tile_vt: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

Top
---

The second run, alone at ``-j 14``:

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  slack        36 of 36 items passed, 163 s
    PASS  frozen       24 of 24 items passed, 263 s
    PASS  clocks       16 of 16 items passed, 429 s
    PASS  ir           2 of 2 items passed, 737 s
    PASS  mutants      2 of 2 items passed, 872 s
    PASS  drc          3 of 3 items passed, 1632 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS m2l_top_vt: 31 passed; not applicable: antenna, rebuilt, faults

Its figures are those of m2l_top-vt-02: +11.0 ps of setup at SS, +8.9 ps of hold at FF and
206.292 mW at TT. Top figures rest on typical-only SRAM views and are estimates.

Not judged by these runs: the configurations list no ``[[fault]]`` of their own, the kit has
no antenna rules, and no committed view is compared with a built one (``[[rebuilt]]``). The
closed levels' configurations were not run again at the release commit; they last passed in
m2l_tile-route-05 and m2l_top-route-08.
