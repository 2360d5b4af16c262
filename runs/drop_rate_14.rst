Drop walk drain rate at DROP_WALKS 4, 8 and 16
==============================================

The requirements accept 4 to 16 drop walks per slice and expect the
sustained drop rate to scale with their number. The design builds the slice
with 4. ``scripts/drop_rate.sh`` builds the bench at each DROP_WALKS, with
the parameter's default changed in a scratch copy of ``qm_slice.sv``, and
runs the shallow run's drain step (``+drain_rate``, which the normal runs
never enter). On lane 0 the step fills 16 queues of one class with packets
of 1 to 8 cells held at the largest limit, writes the limit to 0 and times
the walks from the first cell back on ``free_`` to the poll of the drop
counter that counts the last packet. It does so once with no other traffic
and once with the scheduler taking 80% of the dequeue slots on 32 queues of
other classes. ``free_`` sends one pointer per cycle and also carries the
delivered cells, so it cannot time the walks on its own.

Run at commit 382a725 (the RTL of 69359f4), three jobs:

.. code-block:: text

   DROP_WALKS   no dequeue load        80% dequeue load
   4            1.55 (1.52 to 1.58)    1.17 (1.15 to 1.19)
   8            1.77 (1.73 to 1.81)    1.34 (1.31 to 1.36)
   16           1.69 (1.65 to 1.73)    1.52 (1.49 to 1.55)
   drop rate: cells freed per cycle by the walks of lane 0, timed on the drop counter (range from its polling interval)

Each load drops 823 to 832 cells in 186 to 188 packets, and the loaded runs
deliver 0.80 cells per cycle from the other queues meanwhile. The ranges
come from the drop counter's polling interval of about 22 cycles.

With no other traffic the rate rises from 4 to 8 walks and then stops. A
diagnostic bench that counted inside the drop walk unit (not committed) put
the limit in the two free ports of the walks, busy together in about 77% of
the cycles at 8 and at 16 walks, with decisions held for a free port rising
from 74 at 4 walks to 2,006 at 16. As the drain ends each of the 16 queues
has one walk at most, so the last queues run one context each. Under load
the rate keeps rising to 16 walks, since more walks take more of the link
slots that the dequeue reads and the buffer drains leave.

The plan's slot estimate gives 2 cells per cycle with no dequeue at 4 and
at 8 walks. The measured 1.55 at 4 walks is below it, and the held-class
check of the shallow run, which sends one cell per cycle to such a class,
sees ingress never wait, so the slice keeps up with one cell per cycle.
Not measured: DROP_WALKS other than 4, 8 and 16, and any slice but lane 0.

The script was seen to fail on a value it cannot build (``4x``: "the bench
does not build", exit 1) and on a result line with a changed label ("no
result line for no dequeue load", exit 1).
