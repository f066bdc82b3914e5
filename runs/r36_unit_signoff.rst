Run r36: the unit's whole sign-off run and its flat checks on the current layout
================================================================================

We ran the sign-off command's whole run of the unit at eight jobs (``signoff run -j 8 signoff/rst_unit.toml``) on a
clone of 34cb3de, on the routed unit and slice of r31 and r32, which 34cb3de builds unchanged. The run came after the
pending row of levels was removed, and it read the slice's whole run r31 for the check levels. It took 4,961 s:

::

    OPEN  ir           0 of 2 items passed, 3790 s
            fail drop/VDD: 2.8503 % (at most 1.5), 20 mV at slices[5].u_slice (244.288, 229.095) [open: tool: ...]
            fail drop/VSS: 3.0087 % (at most 1.5), 21.1 mV at slices[5].u_slice (244, 229.093) [open: tool: ...]
    PASS  drc          3 of 3 items passed, 4961 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN rst_unit (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

The tool item of the drop analysis was tried again and reads as before, 2.85% and 3.01% at the node that stands for
slice 5. Every other check passed. The figures are those of r32 and of ``runs/signoff.csv``: setup +14.2 ps at SS,
hold +8.8 ps at FF, 42,896 cells, 355.8 mW. The bench was that of 34cb3de, with unit coverage of 99.7% of lines and
99.6% of branches, and 29 of 30 and 19 of 20 mutants caught, with the two survivors of r35.

Flat checks
-----------

The unit's two flat checks had not ended on this layout when r32 was recorded. Both ran on the same clone, before
the whole run emptied its folder, with the power of r31 and r32:

===================================  =============================  =============================
Check                                r23 (earlier build)            r36
===================================  =============================  =============================
Flat setup, func SS                  +12.62 ps                      +12.62 ps
Flat hold, func FF                   +9.13 ps (slices +11.41 ps)    +9.13 ps (slices +11.41 ps)
Flat hold, shift FF                  ..                             +9.70 ps (slices +11.54 ps)
Flat drop, top cells VDD / VSS       0.43% / 0.46%                  0.427% / 0.457%
Flat drop, slice pins VDD / VSS      0.35%                          0.345% / 0.347%
Flat drop, slice cells VDD / VSS     2.42% / 2.64%                  2.424% / 2.638%
===================================  =============================  =============================

::

    CHECK PASS flat_timing rst_unit four runs, no negative setup or hold slack
    flat-ir: VSS total worst 18.47 mV (2.638%, limit 3.0%) at slices[4].u_slice/u_ray_table.g_part[2].u_memory.u_macro: pass
    OWN PASS flat-ir-rst_unit

Flat timing took 30 minutes at eight threads, and the flat drop analysis 45 minutes at four. The unit's other own
checks passed on this layout in r32. The figures equal those of r23, since the via changes in the slices' grid
since then change no cell or signal wire.

Hand-off views
--------------

``make handoff`` on the same clone wrote the 17 files of the hand-off. The unit's Liberty views give the flat
insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path``: 373.6 to 469.6 ps at SS and 232.3 to
311.0 ps at FF at the sharpest clock slew, which the integration notes now quote.
