Run r17: top with a strip of 403.20 um, trial
=============================================

To judge whether the slow convergence of detailed routing in runs r15 and r16 came from the
strip's centre, the top of commit 77cdaf2 was built in ``build/p7`` with
``TOP_STRIP_ROUTING=403.20`` on the command line, a quarter more tracks across the strip, on 6
threads. The die became 4374.72 x 1335.60 um (3.3:1). The committed flow keeps 322.56 um.

Global routing cleared its overflow in 4 extra iterations (about 20 in run r16), with 27.9% of
Metal3 and 16.3% of Metal5 in use against 34.6% and 24.3%. The tree step's median register
arrival fell to 2.06 ns, and it placed 443 hold buffers.

Detailed routing started with fewer violations than run r16 but fell no faster at first::

   iteration      0        1        2
   r16         40,348   26,016   24,250
   r17         18,165   18,296   10,512
