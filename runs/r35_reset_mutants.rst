Run r35: the unit's two surviving mutants, traced through the reset pipeline
=============================================================================

We ran the sign-off command's lock, design, bench and mutant checks of the unit at four jobs on the bench of
34cb3de, which is unchanged here (``signoff run -j 4 signoff/rst_unit.toml --only lock,design,bench,mutants``). It
ended SIGNOFF PARTIAL with all four checks passed, the mutant check after 1,772 s:

::

    PASS  mutants      2 of 2 items passed, 1772 s
            note: survivor 16 (all): rtl/rst_sram_1r1w_64x64.sv:14: slices[0].u_slice.u_input_queue.g_entry[0].u_gate.clk inverted at pin wclk of slices[3].u_slice.u_ray_table.g_part[1].u_memory.u_macro
            note: survivor 91 (control): rtl/rst_slice.sv:122: slices[5].u_slice.reset_n stuck at 1 in 'assign head_ray_write = reset_n', in the logic of slices[5].u_slice.head_ray_write

==================  ===========================  ===========================
Unit mutants        r33                          r35
==================  ===========================  ===========================
All                 29 of 30                     29 of 30 (2 proved equivalent)
Control logic       19 of 20                     19 of 20
==================  ===========================  ===========================

The survivors are the same two as in r33. We traced both and found no legal port sequence that shows either one, so
no bench run was added. While tracing the first we found that a reset shorter than three cycles breaks the credit
count, which is described last.

The registered reset in the ray-write condition
-----------------------------------------------

Edges are numbered as in the interface document, with ``R`` the first edge that samples ``rst_n`` low and ``F`` the
first that samples it high again.

=========  ==================================================  ==================================================
Edge       Top                                                 Slice 5
=========  ==================================================  ==================================================
``R``      The top's reset register takes 0.                   Runs.
``R+1``    Registers cleared, with eight credits a slice, no   The reset input falls. The slice still runs, pops
           credit return and no dispatch.                      and loads its credit register.
``R+2``    In reset when ``F >= R+2``, which drops the pulse   The registered reset falls. Last normal edge,
           loaded at ``R+1``.                                  which may pop, write the ray table and load a
                                                               credit.
``R+3``    In reset when ``F >= R+3``, which drops the pulse   First edge with the registered reset low. Queue
           loaded at ``R+2``.                                  pointers, count, credit register and sequencer are
                                                               cleared.
=========  ==================================================  ==================================================

The mutant acts only in the cycle from ``R+2`` to ``R+3``. It can act there because ``head_valid`` still shows the
queue's count from before the reset. The decoded input (``item_take``) already carries the low reset, and from
``R+3`` on the count is zero, so the head is empty for the rest of the reset. If the head in that cycle is a ray
write that no pending vertex of its slot holds back, the mutant raises ``head_ray_write`` and therefore
``head_pop``. At ``R+3`` two things follow:

- The input queue does not take the pop. Its pointers, count and credit register are all in the reset branch, so
  the credit register loads 0 and no ``disp_credit`` pulse leaves the slice. This holds for every reset length. The
  top's count after the reset is the same as without the mutant.
- The ray table, which has no reset, stores the head's ray data and axis order in the head's slot. The design
  drops that ray write with the queue.

Nothing else reads ``head_ray_write`` or ``head_pop``. At ``R+3`` the read port is idle, because ``issue_allowed``
also carries the registered reset. The written slot can be seen only by a later leaf test of that ray:

- If the ray has a setup after the reset, that setup's ray write reaches the slice after the slice has left reset
  (``in_ready`` is sampled high at ``F+7`` at the earliest, and the slices run from ``F+3``). It rewrites all 192
  bits and the axis order of the slot ahead of any leaf test behind it in the in-order queue, so the mutant's write
  is gone.
- If the ray has had no setup since the reset, the interface document (Reset) leaves the coordinates unspecified.
  The ray data reaches only the transform, directly or through the miss queue, and the transform's latency is
  fixed, so tags, count, order and timing are the same.

The cycle can be reached. We placed a ray write behind a leaf test of its own slot, with six ray writes of other
slots behind it. When the leaf test's last vertex issues, the seven writes pop on consecutive edges. A directed
simulation outside the bench watched slice 5's internal signals and swept the reset over 120 offsets. The
condition held at ``R+3`` for 6 offsets. In each of these the credit count after the reset was 8 with and without
the mutant. The only difference at the pins was the coordinates of a leaf test on a slot whose last setup was the
one in the queue, which the interface leaves unspecified. No legal port sequence can tell the mutant from the
design. A bench run could see it only if the interface promised which ray data a slot holds after a reset, and
that promise would tie a result to the edge at which the reset meets the input queue.

The register file's write clock
-------------------------------

With ``wclk`` inverted, the register file writes at the falling edge. The write port (``head_ray_write``,
``head_slot`` and the head's payload) comes only from slice registers and logic behind them, with no slice input
on the way. Its value at the falling edge is therefore the one that the rising edge would take, and the word lands
half a cycle early. Only a read of the same slot at that rising edge could see the difference, and there is none
in any state:

- A write needs a ray write at the head. A read (``issue``) needs ``pending`` or a leaf test at the head, so the
  two meet only while ``pending`` is high.
- The read slot is then ``pending_slot``, and the write condition excludes ``pending & (pending_slot ==
  head_slot)``. The slots always differ.

The argument holds for every state, so no port sequence shows this survivor in a zero-delay simulation. A copy of
the bench with a monitor bound to every ray table, built outside the project, counted the twelve runs' ray writes
and reads (1,040 writes, 145,372 reads) and found no edge with a write and a read of the same slot.

Resets shorter than three cycles
--------------------------------

The top's credit return register samples the slices' pulses again from ``F+1``, one edge after a slice loads
each pulse. The slice's last normal pops are at ``R+1`` and ``R+2``. With ``F = R+1`` both pulses are counted after
the top's own reset, and with ``F = R+2`` the second one is. The top then holds 10 or 9 credits for an eight-entry
queue. The interface document gives no shortest reset, so these resets are legal as written.

``tests/units/run_unit_reset.sh`` shows it at the pins. Slice 5 takes one ray write a cycle at the reset, and
afterwards its lane is stalled while twelve one-triangle leaf tests are sent to it. Slice 2 holds results for its
stalled lane over the reset. Each reset length runs with the design's own assertions and with the pins alone:

::

    low 1 assertions  FAIL
        [455000] %Error: rst_slice_input_queue.sv:40: Assertion failed in rst_unit_reset_tb.dut.slices[5].u_slice.u_input_queue.no_overflow: 'assert' failed.
    low 1 ports_only  FAIL
        ERROR at edge 1185: slices without a leaf test since the reset delivered 1 stale results
        ERROR at edge 1185: slot 43: 0 vertices delivered, 3 sent
        ERROR at edge 1185: slot 51: 6 vertices delivered, 3 sent
    low 2 ports_only  FAIL
        ERROR at edge 1186: slot 43: 0 vertices delivered, 3 sent
        ERROR at edge 1186: slot 51: 6 vertices delivered, 3 sent
    low 3 ports_only  PASS
    low 4 ports_only  PASS

With one or two cycles the queue overflows, so one leaf test is lost and another is delivered twice. With one cycle,
slice 2's result buffer in the top runs again from ``R+2``. At ``R+3`` it takes a result that the slice still held
from before the reset, and the lane samples it at ``R+4``. The buffer's own result from before the reset is also
sampled at ``F`` itself. The test does not judge that one, because the interface does not say whether a transfer at
``F`` still belongs to the reset. The bench holds its first reset for six cycles and the resets of ``test=reset``
for 3, 7 and 11, so all twelve runs pass. The test is not part of the bench or CI and fails on the current RTL. The
interface document needs either a shortest reset of three cycles or an RTL change that keeps the top in reset until
the slices' reset has acted. That decision is open.

Not done
--------

- No bench run was added and ``tb/rst_tb.sv`` is unchanged, so the slice's mutant check was not run again.
- The directed simulation of the reset window and the monitored copy of the bench were not kept. They reach inside
  the design, which the bench may not do.
- Neither survivor was run in the four-state simulator or on a netlist with delays.

The short-reset failure was fixed afterwards in 09f0c69, which holds the top's reset for at least three cycles
(runs r37 to r39). The test then passes for resets of one to seven cycles, and CI runs it as ``make test-reset``.
