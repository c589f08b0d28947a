Run r23: top with the registered register-access end and slot entries, trial
============================================================================

Commit 3b1b471 registers the end of a partition register access in the top's register file and
registers the crossbar's slot entries one cycle ahead (run r22's setup misses). The top was
built from synthesis in ``build/`` on 8 threads, against the views of the partition of run
r19, to judge the change at global routing before the partition was built again.

Synthesis gave 19,005 cells (18,679 in run r20), the 96 entry registers and their selects
included. The tree step inserted 52 delay buffers and the repair after it 235 hold buffers.
Global routing ended with no overflow, and the flow's report after global routing read no
setup or hold miss (worst slack 0 at the margin of 0.4 ns).

The run was stopped in detailed routing, because the partition had to be built again
(run r24), and a top for sign-off must be built against the views of that partition. No
routed or signed-off figure comes from this run.
