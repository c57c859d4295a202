"""Receive and transmit rule tests"""

import random
import unittest

import model_path  # noqa: F401
from keila_model import flits, replay
from keila_model.link import ACK, NAK, RESTART, LinkWord

GENERATOR = random.Random(41)
DATA = [flits.with_crc(GENERATOR.getrandbits(496)) for _ in range(300)]


def group(first_seq, count, bad=(), numbers=None, **fields):
    """A codeword from the peer: count data flits from first_seq, then nulls"""
    link_flits = []
    for j in range(count):
        seq = (first_seq + j) % 256 if numbers is None else numbers[j]
        flit = flits.apply_seq(DATA[seq], seq)
        if j in bad:
            flit ^= 1 << 100
        link_flits.append(flit)
    link_flits += [flits.NULL_FLIT] * (10 - count)
    return LinkWord(first_seq=first_seq, **fields), link_flits


def rx_at(expected):
    port = replay.RxPort()
    port.expected = expected
    return port


class ReceiveTest(unittest.TestCase):
    def test_equal(self):
        port = rx_at(5)
        result = port.receive(*group(5, 3))
        self.assertEqual([s for s, _ in result.delivered], [5, 6, 7])
        self.assertEqual([d for _, d in result.delivered], DATA[5:8])
        self.assertEqual(result.verdict, (ACK, 7))
        self.assertEqual(port.expected, 8)

    def test_overlapping_replay_skips_below(self):
        port = rx_at(5)
        result = port.receive(*group(3, 5))
        self.assertEqual([s for s, _ in result.delivered], [5, 6, 7])
        self.assertEqual(result.verdict, (ACK, 7))

    def test_all_below_acks_last_delivered(self):
        port = rx_at(10)
        result = port.receive(*group(3, 5))
        self.assertEqual(result.delivered, [])
        self.assertEqual(result.verdict, (ACK, 9))
        port = rx_at(0)
        self.assertEqual(port.receive(*group(250, 4)).verdict, (ACK, 255))

    def test_above_drops_with_nak(self):
        port = rx_at(5)
        result = port.receive(*group(6, 3))
        self.assertEqual(result.delivered, [])
        self.assertEqual(result.verdict, (NAK, 5))
        self.assertEqual(port.expected, 5)

    def test_first_failed_flit_and_later_flits_dropped(self):
        port = rx_at(5)
        result = port.receive(*group(5, 4, bad=(1,)))
        self.assertEqual([s for s, _ in result.delivered], [5])
        self.assertEqual(result.verdict, (NAK, 6))
        self.assertEqual(result.crc_failures, 1)

    def test_wrong_number_fails_check(self):
        port = rx_at(5)
        result = port.receive(*group(5, 3, numbers=[5, 7, 8]))
        self.assertEqual([s for s, _ in result.delivered], [5])
        self.assertEqual(result.verdict, (NAK, 6))

    def test_dropped_and_uncorrectable(self):
        port = rx_at(9)
        self.assertEqual(port.receive(None, None, "dropped").verdict, (NAK, 9))
        self.assertEqual(port.receive(*group(9, 3), status="uncorrectable").verdict, (NAK, 9))
        result = port.receive(*group(9, 5, ack_kind=ACK, ack_seq=3), status="uncorrectable",
                              fail_at=2)
        self.assertEqual([s for s, _ in result.delivered], [9, 10])
        self.assertEqual(result.verdict, (NAK, 11))
        self.assertIsNone(result.peer)

    def test_core_backpressure_counts_as_failure(self):
        port = rx_at(0)
        result = port.receive(*group(0, 3), accepted=[True, False, True])
        self.assertEqual([s for s, _ in result.delivered], [0])
        self.assertEqual(result.verdict, (NAK, 1))

    def test_null_codeword_gives_no_verdict(self):
        port = rx_at(4)
        link_word = LinkWord(first_seq=77, ack_kind=NAK, ack_seq=2, null=True)
        result = port.receive(link_word, [flits.NULL_FLIT] * 10)
        self.assertIsNone(result.verdict)
        self.assertEqual(result.peer, (NAK, 2, False))

    def test_wrap(self):
        port = rx_at(254)
        result = port.receive(*group(254, 4))
        self.assertEqual([s for s, _ in result.delivered], [254, 255, 0, 1])
        self.assertEqual(result.verdict, (ACK, 1))


def run(tx, cycles):
    """Step a transmit port and cut its output into codewords"""
    sent = []
    for _ in range(cycles):
        tx.step()
    for index in range(0, len(tx.out) - len(tx.out) % 10, 10):
        chunk = tx.out[index:index + 10]
        sent.append((chunk[0].link, [f.seq for f in chunk]))
    return sent


def feed(tx, count, start=0):
    for n in range(start, start + count):
        while not tx.offer(DATA[n]):
            tx.step()


class WindowTest(unittest.TestCase):
    def test_shares(self):
        self.assertEqual(set(replay.window_sizes(0xFFFF).values()), {16})
        self.assertEqual(replay.window_sizes(0x0001), {0: 255})
        self.assertEqual(replay.window_sizes(0x0003), {0: 128, 1: 128})
        self.assertEqual(set(replay.window_sizes(0x0007).values()), {64})
        self.assertEqual(set(replay.window_sizes(0x001F).values()), {32})
        self.assertEqual(replay.window_sizes(0), {})


class TransmitTest(unittest.TestCase):
    def setUp(self):
        self.tx = replay.TxPort(window=8, retry_timeout=1000, group_wait=20)

    def test_group_closed_after_wait(self):
        feed(self.tx, 3)
        sent = run(self.tx, 30)
        self.assertEqual(sent, [(LinkWord(first_seq=0), [0, 1, 2] + [None] * 7)])
        self.assertEqual(self.tx.out[1].data, flits.apply_seq(DATA[1], 1))
        self.assertTrue(self.tx.out[0].first)
        self.assertEqual(self.tx.out[3].data, flits.NULL_FLIT)

    def test_window_full_holds_input(self):
        feed(self.tx, 8)
        run(self.tx, 1)
        self.assertTrue(self.tx.offer(DATA[8]))
        run(self.tx, 5)
        self.assertIsNotNone(self.tx.held)
        self.assertFalse(self.tx.ready())
        self.tx.peer(ACK, 1)
        run(self.tx, 2)
        self.assertIsNone(self.tx.held)
        self.assertEqual(self.tx.outstanding, 7)

    def test_ack_frees_and_stale_ack_ignored(self):
        feed(self.tx, 6)
        run(self.tx, 30)
        self.tx.peer(ACK, 2)
        self.assertEqual((self.tx.oldest, self.tx.outstanding), (3, 3))
        self.tx.peer(ACK, 1)
        self.tx.peer(ACK, 200)
        self.assertEqual((self.tx.oldest, self.tx.outstanding), (3, 3))

    def test_nak_frees_below_and_replays(self):
        feed(self.tx, 6)
        run(self.tx, 30)
        self.tx.peer(NAK, 3)
        sent = run(self.tx, 60)
        self.assertEqual(sent[-1], (LinkWord(first_seq=3), [3, 4, 5] + [None] * 7))
        self.assertEqual(self.tx.oldest, 3)
        self.assertEqual(self.tx.replays, 1)

    def test_replay_closes_open_group_first(self):
        feed(self.tx, 3)
        run(self.tx, 4)
        self.tx.peer(NAK, 1)
        sent = run(self.tx, 40)
        self.assertEqual(sent[0][1], [0, 1, 2] + [None] * 7)
        self.assertEqual(sent[1], (LinkWord(first_seq=1), [1, 2] + [None] * 8))

    def test_ack_during_replay_skips_freed_entries(self):
        feed(self.tx, 6)
        run(self.tx, 30)
        self.tx.peer(NAK, 0)
        run(self.tx, 2)
        self.tx.peer(ACK, 3)
        sent = run(self.tx, 60)
        self.assertEqual(sent[1][1], [0, 1] + [None] * 8)
        self.assertEqual(sent[2], (LinkWord(first_seq=4), [4, 5] + [None] * 8))

    def test_retry_timeout(self):
        self.tx.retry_timeout = 50
        feed(self.tx, 2)
        sent = run(self.tx, 100)
        self.assertEqual(len(sent), 2)
        self.assertEqual(sent[1], (LinkWord(first_seq=0), [0, 1] + [None] * 8))

    def test_retry_timer_stands_still_during_replay(self):
        self.tx.retry_timeout = 50
        feed(self.tx, 6)
        starts = []
        ends = []
        for cycle in range(300):
            flit = self.tx.step()
            if flit is not None and flit.seq == 0:
                starts.append(cycle)
            if flit is not None and flit.seq == 5:
                ends.append(cycle)

        # Time each replay from the last flit of the one before it
        gaps = [start - end for start, end in zip(starts[1:], ends[1:])]
        self.assertGreaterEqual(len(gaps), 3)
        self.assertEqual(set(gaps), {51})
        self.assertEqual(starts[2] - starts[1], 56)

    def test_owed_verdict_in_null_codeword(self):
        self.tx.owe((NAK, 9))
        sent = run(self.tx, 10)
        self.assertEqual(sent, [(LinkWord(first_seq=0, ack_kind=NAK, ack_seq=9, null=True),
                                 [None] * 10)])

    def test_owed_verdict_in_data_link_word(self):
        self.tx.owe((ACK, 4))
        feed(self.tx, 1)
        sent = run(self.tx, 30)
        self.assertEqual(sent[0][0], LinkWord(first_seq=0, ack_kind=ACK, ack_seq=4))


def connect(ends, cycles, loss=0.0, seed=0, source=None):
    """Run two ends back to back; return the flits each end delivered

    source, if given, is a list of flits that end 0 offers in turn.
    """
    generator = random.Random(seed)
    partial = [end.__dict__.setdefault("partial", []) for end in ends]
    delivered = [[], []]
    for _ in range(cycles):
        if source and ends[0].tx.offer(source[0]):
            source.pop(0)
        for side in (0, 1):
            flit = ends[side].tx.step()
            if flit is None:
                continue
            partial[side].append(flit)
            if len(partial[side]) < 10:
                continue
            chunk = list(partial[side])
            partial[side].clear()
            status = "dropped" if generator.random() < loss else "ok"
            result = ends[1 - side].receive(chunk[0].link, [f.data for f in chunk], status)
            delivered[1 - side] += [d for _, d in result.delivered]
    return delivered


class LinkTest(unittest.TestCase):
    def test_lossy_link_delivers_in_order(self):
        settings = dict(window=8, retry_timeout=150, group_wait=15)
        ends = [replay.PortEnd(**settings), replay.PortEnd(**settings)]
        source = list(DATA)
        got = []
        for round_number in range(40):
            got += connect(ends, 100, loss=0.15, seed=round_number, source=source)[1]
            print("  round %d: %d flits delivered, %d replays" %
                  (round_number, len(got), ends[0].tx.replays))
        self.assertEqual(got, DATA[:len(got)])
        self.assertGreater(len(got), 150)

    def test_restart_handshake(self):
        settings = dict(window=8, retry_timeout=150, group_wait=15)
        ends = [replay.PortEnd(**settings), replay.PortEnd(**settings)]
        connect(ends, 200, source=DATA[:4])
        self.assertEqual(ends[1].rx.expected, 4)

        # Reset one end and let the handshake finish
        ends[1].reset()
        self.assertFalse(ends[1].tx.ready())
        connect(ends, 200)
        self.assertFalse(ends[1].tx.restarting)
        self.assertEqual((ends[1].rx.expected, ends[0].tx.next_seq), (0, 0))
        self.assertEqual((ends[0].rx.expected, ends[1].tx.next_seq), (0, 0))
        delivered = connect(ends, 200, source=DATA[10:13])
        self.assertEqual(delivered[1], DATA[10:13])


def restart_word(reply):
    return LinkWord(ack_kind=RESTART, null=True, reply=reply), [flits.NULL_FLIT] * 10


class RestartRuleTest(unittest.TestCase):
    def setUp(self):
        self.end = replay.PortEnd(window=8, retry_timeout=100, group_wait=10)

    def test_request_holds_data_until_peer_resumes(self):
        self.end.receive(*restart_word(False))
        self.assertTrue(self.end.tx.answered)
        self.assertTrue(self.end.tx.offer(DATA[0]))
        sent = run(self.end.tx, 30)
        self.assertEqual(len(sent), 3)
        self.assertTrue(all(link.null for link, _ in sent))

        # A data codeword from the peer ends the wait
        self.end.receive(*group(0, 2))
        self.assertEqual(self.end.rx.expected, 2)
        self.assertFalse(self.end.tx.answered)
        sent = run(self.end.tx, 30)
        self.assertEqual(sent[3], (LinkWord(first_seq=0, ack_kind=ACK, ack_seq=1),
                                   [0] + [None] * 9))

        # A request now starts a new restart
        self.end.receive(*restart_word(False))
        self.assertEqual(self.end.rx.expected, 0)

    def test_repeated_request_answered_again(self):
        self.end.receive(*restart_word(False))
        self.assertTrue(self.end.tx.offer(DATA[0]))
        run(self.end.tx, 5)
        self.end.receive(None, None, "dropped")
        self.assertEqual(self.end.tx.owed, (NAK, 0))

        # Answer again and keep the owed nak and the waiting flit
        self.end.receive(*restart_word(False))
        self.assertTrue(self.end.tx.answered)
        self.assertTrue(self.end.tx.owe_reply)
        self.assertEqual(self.end.tx.owed, (NAK, 0))
        self.assertEqual(self.end.tx.held, DATA[0])
        self.assertEqual((self.end.rx.expected, self.end.tx.next_seq), (0, 0))

        # Send the second reply, then the waiting flit as number 0
        self.end.receive(*group(0, 1))
        sent = run(self.end.tx, 40)
        self.assertEqual(sent[1][0], LinkWord(ack_kind=RESTART, null=True, reply=True))
        self.assertEqual(sent[2], (LinkWord(first_seq=0, ack_kind=ACK, ack_seq=0),
                                   [0] + [None] * 9))

    def test_reply_to_running_port_gives_ack(self):
        self.end.rx.expected = 6
        self.end.receive(*restart_word(True))
        self.assertEqual(self.end.tx.owed, (ACK, 5))
        self.assertFalse(self.end.tx.restarting)

    def test_restarting_port_ignores_early_answers(self):
        self.end.reset()
        self.end.receive(*restart_word(True))
        self.assertTrue(self.end.tx.restarting)

    def test_restarting_port_answers_and_resumes_on_reply(self):
        self.end.reset()
        for _ in range(100):
            self.end.tx.step()
        self.end.receive(*restart_word(False))
        self.assertTrue(self.end.tx.restarting)
        self.assertTrue(self.end.tx.owe_reply)
        self.end.receive(*restart_word(True))
        self.assertFalse(self.end.tx.restarting)
        self.assertFalse(self.end.rx.restarting)
        self.assertEqual(self.end.tx.owed, (ACK, 255))


if __name__ == "__main__":
    unittest.main()
