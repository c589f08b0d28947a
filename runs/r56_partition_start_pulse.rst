Run r56: the partition with the start pulse
===========================================

An ADC that was disabled when the read engine judged the start could still be enabled and
leave training before the first read reached its partition, about ``MARGIN`` samples and 16
cycles later. It then took part with an index that the start never checked, up to 44 samples
behind the others at a ``SKEW_WINDOW`` of 16, or lost its samples 0 and 1 without a flag when
it left training just before that read. The partition learned of the start only from its first
``rd_strobe``.

Commit 1de5588 gives the partition a new input, ``cap_start``, a one-cycle pulse from the
deskew controller when the engine starts. The pulse is in the partition's input register six
cycles after the synced flags that the start read left the assemblers, so each assembler
counts its synced cycles and on the pulse excludes itself unless it has been synced for six.
From the pulse on, an ADC in training is excluded rather than leaving training, as it was
from the first read before. The pin joins the west band of the north edge, so the band's other
pins move by a fraction of their pitch. This run builds the partition again from synthesis
with that RTL, on the flow of run r54 (12 threads, 32 minutes to the views).

Results
-------

The sign-off run of commit 8f33159 (``--record``, 3 threads, 25 minutes) wrote the figures to
``runs/signoff.csv``, and the run of commit 94bb3e0, with the bench run ``late_enable_race``
(below), says SIGNOFF PASS with the same figures (3 threads, 39 minutes):

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed      (99.559% lines, 98.175% branches)
   PASS  mutants      2 of 2 items passed      (26 of 30, 16 of 20 control)
   PASS  record       18 of 18 items passed
   figures: ... cell_area_um2=3.3918e+05 ... power_mw=33.621 period_ns=7.27 setup_slack_ns=0.66431
            hold_slack_ns=0.039438 timed_endpoints=15966
   SIGNOFF PASS acq_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - run r54
     - run r56
   * - setup slack (slow corner)
     - +0.309 ns
     - +0.664 ns
   * - hold slack (fast corner)
     - +0.040 ns
     - +0.039 ns
   * - cell area
     - 338,531 um2
     - 339,180 um2
   * - utilization (``check_utilization.tcl``, limit 54%)
     - 53.63%
     - 53.70%
   * - power
     - 33.57 mW
     - 33.62 mW
   * - global routing overflow
     - 0
     - 0
   * - mutants caught, all and control
     - 26 of 30, 17 of 20
     - 27 of 30 and 16 of 20 (8f33159); 26 of 30 and 16 of 20 (94bb3e0)

Global routing used 22.94% of the resources with no overflow. The three assemblers' counters
and the start flop add 649 um2 of cells. The setup figure moves with the placement, as it did
between runs r42 and r54.

The mutation runs left two survivors in the new logic. One ties bit 0 of the synced-cycle
counter's sum to 1, so that an ADC counts as judged after four synced cycles rather than six.
An ADC that was disabled in the judged flags needs its enable, one sample to leave training
and a second sample to become synced, and samples arrive about 3.4 cycles apart, so it has
been synced for at most one cycle when the pulse arrives. Any threshold from two to six cycles
then gives the same result at the ports, which we have argued but not proved. The other ties
``state == STATE_TRAIN`` to 0 in the exclusion on the pulse, so that an ADC in training stays
there rather than being excluded. It can no longer leave training after the pulse either, and
the two states differ only in ``wr_all_synced``, which the engine reads only before a start.
The bench runs of commit 8f33159 never reach the exclusion of an ADC in its first sample or
freshly synced at the pulse (coverage lists those two lines). Commit 94bb3e0 adds the run
``late_enable_race``, which times the enable of a disabled ADC from about ten cycles before to
ten after the flags that the start is judged on. It reaches that exclusion in five of its 21
starts at 8 lanes and five at 12, and it fails on the RTL before the fix. It passes on both
mutants, each built into a copy of the RTL, with the same output line for line.

.. image:: images/acq_partition_routed_r56.png

Not checked
-----------

- The six-cycle delay is counted by hand from the RTL. No formal proof ties it to the deskew
  controller's pipeline. The run ``late_enable_race`` plans its timing with the same count,
  and its check allows about one cycle of error.
- In ``late_enable_race`` every ADC runs on one clock, within +-300 ppm of nominal, so that the
  bench can plan the enable to a cycle.
