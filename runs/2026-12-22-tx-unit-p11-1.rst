Transmit unit bench case for review P11 (run tx-unit-p11-1)
===========================================================

Review P11 says that a replay record waiting in the west output queue
reads its flit back from the replay buffer only when it reaches the head,
so a flit that the peer acks meanwhile, and whose slot a new flit takes,
would go out with the new flit's data under the old sequence number. The
review left the design as it is, because the peer drops that number as a
duplicate. The new case ``acked_replay`` of the transmit unit bench drives
the situation: port 0's window of 16 filled, the output held, nak 0, then
ack 15 and four new flits while record 0 waits, and an output that lets
one flit out every 8 cycles.

.. code-block:: text

   [60547] replay record 0 waits in the output queue since cycle 60546
   [60567] ack 15 sent, ack landed at cycle 60550, record still queued 1
   [61167] record 0: queued at 60546, left the queue at 60596, ack 15 landed at 60550, sent at 60601 as number 0 with the data of its own flit 0
   [61167] slot 0 rewritten by flit 16 at cycle 60641, after the record left the queue
   [61167] hazard reached: no, 0 flits with other data under acked numbers

The checks pass: the replayed number is at or below the peer's ack, the
ack landed while the record waited, flit 16 took slot 0, and no flit under
an unacked number went out with another flit's data. The bad-input
variant (the peer acks 255, which the transmit path ignores) fails three
of them. The whole unit bench passes, 55 of 55 cases, on commit 7cb88c9.

The hazard itself was not reached. Ack 15 ends the replay, and a replay
that stops with a group open fills the group with null flits, so at least
nine records leave between record 0 and the first write of flit 16 into
slot 0. Eleven records would have to be in flight at once, and the output
queue holds five. A scratch copy of the case that let the output out every
1 to 64 cycles always saw slot 0 rewritten after record 0 had left. The
finding's reasoning stands for a deeper queue or a shorter group, and the
case will show it if either changes.
