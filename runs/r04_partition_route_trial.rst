Run r04: partition clock tree and global routing, first trial
=============================================================

The partition at 8 lanes (RTL and flow of commit af7cb04) was taken on from placement
through the stock clock tree step with the project's ``post_cts.tcl`` and then into global
routing, with 4 threads. This is a trial of the stages after placement; none of them is
scripted for sign-off yet.

The clock tree step took 43 s. After it, setup met at the slow corner and the repair step
reported no setup violation. Hold repair found 474 endpoints, nearly all at the SRAMs'
``A_DIN`` and ``A_BIST_DIN`` pins, and inserted 538 hold buffers::

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% |  -0.841 | -101.492 | g_adc[1].u_sram.u_sram/A_DIN[39]
   [INFO RSZ-0032] Inserted 538 hold buffers.

This is the SRAM input hold of about 1 ns that the plan meets with a designed clock offset of
the SRAMs ahead of their port registers. The offset is not built yet, so the stock repair pads
the inputs instead.

Global routing failed after 30 extra iterations (6 minutes 52 s)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2           70288         32757           46.60%             1 /  2 / 242
   Metal3          123261         53568           43.46%             4 /  1 / 367
   Metal4          173531         23836           13.74%             1 /  3 / 1042
   Metal5          209337         38457           18.37%             3 /  0 / 198
   Total           576417        148618           25.78%             9 /  6 / 1849
   [ERROR GRT-0116] Global routing finished with congestion.

The overflow is local. Binned by 100 um, the congestion report's regions all lie between
y = 500 and 900 um and x = 200 and 900 um, that is around the SRAM column, with the most in the
60 um channel between the two SRAMs (y = 600 to 700 um). Both SRAMs face south, so the upper
SRAM's pins, its port registers and its ``DOUT`` capture registers all sit in that channel,
and their nets can leave it only at its two ends or on Metal5 over the macros, where the
power straps run. The next run should widen that channel or move the upper SRAM's port
logic out of it, keep other logic out with soft blockages, and judge the result at global
routing before detailed routing is tried.
