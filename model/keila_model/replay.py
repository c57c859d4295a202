"""Receive and transmit rules of one port"""

from dataclasses import dataclass, field

from . import flits
from .link import ACK, ACK_NONE, NAK, RESTART, FLITS_PER_CODEWORD, LinkWord, compare

REPLAY_ENTRIES = 256
MAX_WINDOW = 255


def window_sizes(port_enable):
    """Entries per enabled port: 256 shared in 1, 2, 4, 8 or 16 equal shares"""
    enabled = [p for p in range(16) if (port_enable >> p) & 1]
    shares = 1
    while shares < len(enabled):
        shares *= 2
    size = min(REPLAY_ENTRIES // shares, MAX_WINDOW)
    return {p: size for p in enabled}


@dataclass
class RxResult:
    delivered: list = field(default_factory=list)
    verdict: tuple = None
    peer: tuple = None
    crc_failures: int = 0


class RxPort:
    """Receive side of one port: the expected number and the verdicts"""

    def __init__(self):
        self.expected = 0
        self.restarting = False

    def receive(self, link_word, link_flits, status="ok", accepted=None, fail_at=None):
        """Apply the receive rules to one codeword

        status is "ok", "uncorrectable" or "dropped". For an uncorrectable
        codeword, fail_at is the number of flits handled before the failure
        is known (0 by default). accepted[j] False marks data flit j as one
        that the core did not take.
        """
        result = RxResult()
        if status == "dropped" or (status == "uncorrectable" and not fail_at):
            if not self.restarting:
                result.verdict = (NAK, self.expected)
            return result
        if status == "ok":
            result.peer = (link_word.ack_kind, link_word.ack_seq, link_word.reply)
        if self.restarting:
            return result
        if link_word.null and status == "ok":
            return result

        # Drop a codeword from the future
        if compare(link_word.first_seq, self.expected) == "above":
            result.verdict = (NAK, self.expected)
            return result

        failed = False
        data_index = 0
        limit = FLITS_PER_CODEWORD if status == "ok" else fail_at
        for index, link_flit in enumerate(link_flits):
            if index >= limit:
                failed = True
                break
            if flits.is_null(link_flit):
                continue
            seq = (link_word.first_seq + data_index) % 256
            taken = accepted is None or accepted[data_index]
            data_index += 1
            if compare(seq, self.expected) == "below":
                continue
            if failed:
                continue
            ok, flit = flits.check(link_flit, seq)
            if not ok:
                result.crc_failures += 1
            if not ok or not taken:
                failed = True
                continue
            result.delivered.append((seq, flit))
            self.expected = (self.expected + 1) % 256

        if failed:
            result.verdict = (NAK, self.expected)
        else:
            result.verdict = (ACK, (self.expected - 1) % 256)
        return result


@dataclass
class TxoFlit:
    data: int
    first: bool = False
    link: LinkWord = None
    seq: int = None


class TxPort:
    """Transmit side of one port, one output opportunity per step"""

    def __init__(self, window=16, retry_timeout=4096, group_wait=512, restarting=False):
        self.window = window
        self.retry_timeout = retry_timeout
        self.group_wait = group_wait
        self.now = 0
        self.group_count = 0
        self.reset_numbers()
        self.owed = None
        self.restarting = restarting
        self.owe_reply = False
        self.answered = False
        self.restart_timer = 0
        self.since_reset = 0
        self.replays = 0
        self.held = None
        self.out = []

    def reset_numbers(self):
        self.next_seq = 0
        self.oldest = 0
        self.entries = {}
        self.replay_ptr = None
        self.timer = 0

        # Finish an open group with null flits, never cut it short
        if self.group_count:
            self.group_null = True
        else:
            self.group_count = 0
            self.group_next = None
            self.group_start = 0
            self.group_null = False

    # Window and replay buffer
    @property
    def outstanding(self):
        return (self.next_seq - self.oldest) % 256

    def window_full(self):
        return self.outstanding >= self.window

    def ready(self):
        return not self.restarting and self.held is None and self.replay_ptr is None

    def offer(self, flit):
        """txi_* transfer; the flit waits in the input register when the window is full"""
        if not self.ready():
            return False
        self.held = flit
        return True

    def _free_below(self, limit_offset):
        for _ in range(limit_offset):
            del self.entries[self.oldest]
            self.oldest = (self.oldest + 1) % 256
        self.timer = 0

    def peer(self, kind, seq, reply=False):
        """Apply the ack, nak or restart fields of a corrected codeword"""
        if kind == RESTART:
            return self._peer_restart(reply)
        if self.restarting or kind == ACK_NONE:
            return
        offset = (seq - self.oldest) % 256
        if kind == ACK:
            if offset < self.outstanding:
                self._free_below(offset + 1)
        elif kind == NAK:
            if offset <= self.outstanding:
                self._free_below(offset)
                if self.outstanding:
                    self._start_replay(seq)
                else:
                    self.replay_ptr = None

    def _start_replay(self, seq):
        self.replay_ptr = seq
        self.replays += 1
        self.timer = 0

    def _peer_restart(self, reply):
        """Return "reset", "resumed" or "running" for a restart request or reply"""
        # Ignore answers that can still be on their way from before the reset
        if self.restarting and self.since_reset < self.retry_timeout:
            return None

        if not reply:
            self.owe_reply = True
            result = None

            # Reset on the first request only, because an answered port takes core flits
            if not self.restarting and not self.answered:
                self.reset_numbers()
                self.owed = None
                result = "reset"
            self.answered = True
            return result
        if self.restarting:
            self.reset_numbers()
            self.restarting = False
            self.owed = (ACK, 255)
            return "resumed"
        return "running"

    def owe(self, verdict):
        """A later verdict replaces one that has not been sent"""
        self.owed = verdict

    # Output
    def _emit(self, data, link=None, seq=None):
        self.out.append(TxoFlit(data, link is not None, link, seq))
        if link is not None:
            self.group_count = 1
            self.group_start = self.now
        else:
            self.group_count += 1
        if self.group_count == FLITS_PER_CODEWORD:
            self.group_count = 0
            self.group_next = None

    def _emit_null_codeword(self, link):
        self.group_null = True
        self._emit(flits.NULL_FLIT, link)

    def _emit_entry(self, seq):
        data = flits.apply_seq(self.entries[seq], seq)
        if self.group_count == 0:
            kind, number = self.owed if self.owed else (ACK_NONE, 0)
            self.owed = None
            self.group_null = False
            self._emit(data, LinkWord(first_seq=seq, ack_kind=kind, ack_seq=number), seq)
        else:
            self._emit(data, None, seq)
        if self.group_count:
            self.group_next = (seq + 1) % 256

    def step(self):
        """One output opportunity; returns the flit sent or None"""
        before = len(self.out)
        self.now += 1
        self._step()

        # Hold the retry timer at zero until the replay has sent its last flit
        if self.replay_ptr is not None:
            self.timer = 0
        elif self.entries:
            self.timer += 1

        self.restart_timer += 1
        self.since_reset += 1
        return self.out[-1] if len(self.out) > before else None

    def _step(self):
        # Finish an open group of null flits
        if self.group_count and self.group_null:
            self._emit(flits.NULL_FLIT)
            return

        # Send restart requests and answers
        if self.owe_reply and self.group_count == 0:
            self.owe_reply = False
            self.restart_timer = 0
            self._emit_null_codeword(LinkWord(ack_kind=RESTART, null=True, reply=True))
            return
        if self.restarting:
            if self.group_count == 0 and self.restart_timer >= self.group_wait:
                self.restart_timer = 0
                self._emit_null_codeword(LinkWord(first_seq=0, ack_kind=RESTART, null=True))
            return
        if self.answered:
            if self.group_count == 0 and self.restart_timer >= self.group_wait:
                self.restart_timer = 0
                self._emit_null_codeword(LinkWord(ack_kind=RESTART, null=True, reply=True))
            elif self.owed and self.group_count == 0:
                kind, number = self.owed
                self.owed = None
                self._emit_null_codeword(LinkWord(first_seq=self.next_seq, ack_kind=kind,
                                                  ack_seq=number, null=True))
            return

        # Replay, closing a group whose numbers would not follow
        if self.replay_ptr is None and self.entries and self.timer > self.retry_timeout:
            self._start_replay(self.oldest)
        if self.replay_ptr is not None:
            if self.outstanding == 0:
                self.replay_ptr = None
                return
            if (self.replay_ptr - self.oldest) % 256 >= self.outstanding:
                self.replay_ptr = self.oldest
            if self.group_count and self.group_next != self.replay_ptr:
                self._emit(flits.NULL_FLIT)
                return
            self._emit_entry(self.replay_ptr)
            self.replay_ptr = (self.replay_ptr + 1) % 256
            if self.replay_ptr == self.next_seq:
                self.replay_ptr = None
            return

        # New flit from the input register
        if self.held is not None and not self.window_full():
            seq = self.next_seq
            if self.group_count and self.group_next != seq:
                self._emit(flits.NULL_FLIT)
                return
            self.entries[seq] = self.held
            self.held = None
            self.next_seq = (seq + 1) % 256
            self._emit_entry(seq)
            return

        # Close a group that waited too long
        if self.group_count and self.now - self.group_start >= self.group_wait:
            self._emit(flits.NULL_FLIT)
            self.group_null = True
            return

        # Carry an owed verdict in a null codeword
        if self.owed and self.group_count == 0:
            kind, number = self.owed
            self.owed = None
            self._emit_null_codeword(LinkWord(first_seq=self.next_seq, ack_kind=kind,
                                              ack_seq=number, null=True))


class PortEnd:
    """Both sides of one port at one end of the link"""

    def __init__(self, **settings):
        self.rx = RxPort()
        self.tx = TxPort(**settings)

    def reset(self):
        self.rx = RxPort()
        self.rx.restarting = True
        self.tx.reset_numbers()
        self.tx.restarting = True
        self.tx.owed = None
        self.tx.owe_reply = False
        self.tx.answered = False
        self.tx.held = None
        self.tx.restart_timer = self.tx.group_wait
        self.tx.since_reset = 0

    def receive(self, link_word, link_flits, status="ok", accepted=None, fail_at=None):
        result = self.rx.receive(link_word, link_flits, status, accepted, fail_at)
        if result.verdict is not None:
            self.tx.owe(result.verdict)

        # A data codeword or a corrected codeword without restart ends the wait
        data = link_word is not None and not link_word.null and (status == "ok" or fail_at)
        if data or (result.peer is not None and result.peer[0] != RESTART):
            self.tx.answered = False

        if result.peer is None:
            return result
        kind, seq, reply = result.peer
        if kind != RESTART:
            self.tx.peer(kind, seq, reply)
            return result
        outcome = self.tx.peer(kind, seq, reply)
        if outcome in ("reset", "resumed"):
            self.rx.expected = 0
            self.rx.restarting = False
        elif outcome == "running" and self.tx.owed is None:
            self.tx.owe((ACK, (self.rx.expected - 1) % 256))
        return result
