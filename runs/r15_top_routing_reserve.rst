Run r15: top with the platform's routing reserve
================================================

The top was built from synthesis in ``build/p5`` with the flow of commit 77cdaf2 less its
antenna diodes, against the views of run r13, on 4 threads. The only change from run r14 was
the reserve that global routing keeps on each layer at the top.

Cause
-----

Every partition blocks Metal1 to Metal5, so the strip alone carries the top's horizontal
wiring, on Metal3 and Metal5. Counting the nets of run r14's placed top that cross
x = 2250 um in the strip gave 1,273, of which 571 are the buffer trees of the set buffer's 384
``set_word`` bits, each of which fans out to the 16 crossbar slots under the stream pins. With
the partition's reserves (35% on Metal3, 15% on Metal5) the strip offers about 1,125 tracks
across, and run r14's congestion reports showed the centre's gcells at 1.08 times their
capacity at the median and 1.18 at the 90th percentile. Raising the capacity by a quarter would
have left 62 gcells over after 20 iterations.

Fix and result
--------------

The top now keeps the platform's 5% on Metal3 to Metal5 (50% on Metal2), set before global
routing. Global routing then ended with no overflow::

   Metal3          526982        182270           34.59%             0 /  0 /  0
   Metal5          514728        124968           24.28%             0 /  0 /  0
   Total          1644238        392637           23.88%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 3359361 um

The wire length fell from 4.61 to 3.36 m, since nets no longer detour over the partitions. The
repair at global route met setup with its 0.1 ns margin (+0.108 ns) and placed 60 hold
buffers. The tree step placed 362 hold buffers (496 in run r14).

Detailed routing converged slowly in the strip's centre::

   iteration      0        1        2
   violations  39,610   25,752   24,084

Most were shorts on Metal3 (14,931 after iteration 0) and Metal2 (7,125). The build was stopped
in iteration 3 to free its threads, since run r16 repeats it with the antenna diodes.
