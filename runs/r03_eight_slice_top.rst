r03: first placement of the top, eight slices
=============================================

The top was placed around eight copies of the placed slice's abstract. Timing at SS, mode ``func``:

::

    setup_wns_ps -74 (extraction rules), -278.3 (average wire values)
    setup_tns_ps -1690
    failing endpoints 115
    hold_wns_ps +18

The failing paths:

- ``scan_out`` of slices 3 and 7 to the west-edge pins, about 600 um, -74 ps. The scan ports keep their 40% budget in
  mode ``func``.
- Slice ``res_valid`` into the egress buffer, -36 to -95 ps. The buffer's data registers loaded on ``in_valid``, so the
  late slice output drove the enables of 116 flops.
- The miss-merge grant, which crossed the die twice once the capture buffers were guided beside their slices.
- The setup multiplier, -41 ps.

Fixes that followed: the skid buffer's data registers now load from registered state and ``out_ready`` only; the miss
capture buffers are guided into the west strip beside the merge logic; placement legalizes before it repairs timing and
repairs twice, once for slews and once to rebuffer the long nets. With six slices these gave +52.5 ps (r05).
