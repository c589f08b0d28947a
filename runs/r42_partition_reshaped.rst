Run r42: partition reshaped for a die of 4 to 1
===============================================

The first pass's partition was nearly square (1051.20 x 892.08 um). With the strip raised to its
routing floor of 322.56 um, that made the die 4374.72 x 1254.96 um, 3.49 to 1 against the
requirements' rectangle of about 4 to 1. Commit 6d03f51 solves the outline with the strip fixed
at its floor and the growth measured in run r26 (1.2011), which gives a partition of
1141.92 x 821.10 um and a die of 4737.60 x 1183.98 um, 4.00 to 1. The same commit cuts the
SRAM inputs' slew limits to 90% in the flow's copy of the SRAM views, because run r26 left
``A_ADDR[6]`` 3 ps under the kit's limit. The partition was built from synthesis to views by
``make partition-abstract`` at that commit, on 8 threads, in 62 minutes (``build/r42``).

The SRAM column, pins, grid and channels came from the scripts' queries without a change::

   [INFO FLW-0911] SRAM g_adc\[0\].u_sram.u_sram at (272.64, 503.02) R0.
   [INFO FLW-0911] SRAM g_adc\[1\].u_sram.u_sram at (272.64, 689.32) R0.
   [INFO FLW-0913] Soft blockage from y = 627.80 to 649.30 um.

Detailed routing and the two rounds of repair after it ended with 0 router violations. The
sign-off run of commit 65997f8 (supply sources of the new outline) passed every check except
``record``, which compares the main figures with those recorded for run r26 in
runs/signoff.csv::

   fail setup_slack_ns: 0.48462, recorded as 0.6609 (within 0.145)
   SIGNOFF FAIL acq_partition (not signed off): 29 passed; failed: record

The new outline is the intended change, so the record was written again. The sign-off run of
commit e89b1a6 with ``--record`` (the bench of that commit, 12 runs) passed::

   SIGNOFF PASS acq_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r26
     - r42
   * - outline, core
     - 1051.20 x 892.08 um, 897,221 um²
     - 1141.92 x 821.10 um, 895,459 um²
   * - utilization (``check_utilization.tcl``)
     - 52.89%
     - 52.70%
   * - setup slack, slow corner
     - +0.661 ns
     - +0.485 ns
   * - hold slack, fast / typical / slow corner
     - +0.042 / +0.099 / +0.154 ns
     - +0.042 / +0.103 / +0.176 ns
   * - worst SRAM input slew, slow corner
     - 0.592 of 0.595 ns (``A_ADDR[6]``)
     - 0.542 of 0.595 ns (``A_BIST_DIN[24]``), 91%
   * - clock slew (typical), skew, latency, port skew
     - 64.7 ps, 0.553, 1.914, 0.119 ns
     - 58.2 ps, 0.452, 1.902, 0.178 ns
   * - static IR drop, VDD / VSS, power
     - 0.380% / 0.393%, 33.68 mW
     - 0.341% / 0.311%, 33.52 mW
   * - electromigration at 1.25 x peak, worst (``check_em.py``)
     - 45.3%, VSS Metal1
     - 36.5%, VSS Metal1
   * - rail spans at 1.25 x peak, worst (``check_rail_em.py``)
     - 46.0%, VSS
     - 41.0%, VDD
   * - DRC, LVS, router violations
     - 0, pass, 0
     - 0, pass, 0

The worst SRAM input now sits at 91% of the kit's limit, above the 90% that the flow's copy of
the views asks for, because sign-off's extraction reads the net slower than the flow's. The
fast-corner hold margin is still set by ``pulser_in[8]`` at +0.042 ns. The worst setup path
now ends in the write-index minimum (``g_lane[1].u_aligner.locked`` to
``u_write_index_min.wr_index[5]``).
