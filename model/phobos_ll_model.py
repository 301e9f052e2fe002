"""Phobos-LL reference model: flits, CRC-32K, one link end and a two-end link."""

from collections import deque
import random

# flit layout
FLIT_BITS = 128
LANES = 4
CMD_LSB, CMD_BITS = 0, 7
LNG_LSB, DLN_LSB, LEN_BITS = 7, 11, 4
FLAG_A_BIT, FLAG_B_BIT = 16, 17
RRP_LSB, FRP_LSB, PTR_BITS = 64, 74, 10
SEQ_LSB, SEQ_BITS = 84, 3
RTC_LSB, RTC_BITS = 87, 5
CRC_LSB, CRC_BITS = 96, 32

CMD_NULL, CMD_PRET, CMD_TRET, CMD_IRTRY, CMD_INIT = 0, 1, 2, 3, 4
CMD_FIRST_TRANSACTION = 8

INPUT_BUFFER_FLITS = 256
RETRY_BUFFER_FLITS = 1024
PTR_MASK = (1 << PTR_BITS) - 1
MAX_RTC = 31
BURST_GROUPS = 2
INIT_GUARD = 256
RUN_GAP = 8

CRC_POLY = 0x741B8CD7
CRC_MASK = 0xFFFFFFFF
TAIL_FIELDS_MASK = ((1 << 64) - 1) << 64
CRC_FIELD_MASK = CRC_MASK << CRC_LSB


def field(value, lsb, bits):
    return (value >> lsb) & ((1 << bits) - 1)


def put(value, lsb, bits, data):
    mask = ((1 << bits) - 1) << lsb
    return (value & ~mask) | ((data << lsb) & mask)


# CRC-32K
def crc_bitwise(flits):
    remainder = 0
    for flit in flits:
        for position in range(FLIT_BITS):
            feedback = (remainder >> 31) ^ ((flit >> position) & 1)
            remainder = (remainder << 1) & CRC_MASK
            if feedback:
                remainder ^= CRC_POLY
    return remainder


def _reverse_byte(value):
    return int(f"{value:08b}"[::-1], 2)


def _make_table():
    table = []
    for index in range(256):
        remainder = index << 24
        for _ in range(8):
            remainder = ((remainder << 1) ^ (CRC_POLY if remainder & 0x80000000 else 0)) & CRC_MASK
        table.append(remainder)
    return table


CRC_TABLE = _make_table()
REVERSED_BYTE = [_reverse_byte(value) for value in range(256)]


# Bytes enter low byte first and bit 0 first, so each byte is reversed for the MSB-first table.
def crc_table(flits):
    remainder = 0
    for flit in flits:
        for byte in flit.to_bytes(16, "little"):
            index = ((remainder >> 24) ^ REVERSED_BYTE[byte]) & 0xFF
            remainder = ((remainder << 8) & CRC_MASK) ^ CRC_TABLE[index]
    return remainder


def packet_crc(flits):
    body = list(flits)
    body[-1] &= ~CRC_FIELD_MASK
    return crc_table(body)


def with_crc(flits):
    body = list(flits)
    body[-1] = put(body[-1], CRC_LSB, CRC_BITS, packet_crc(body))
    return body


# headers and tails
def header(cmd, length, flag_a=0, flag_b=0, upper=0):
    value = cmd | (length << LNG_LSB) | (length << DLN_LSB)
    value |= (flag_a << FLAG_A_BIT) | (flag_b << FLAG_B_BIT) | (upper << 18)
    return value


def stamp(flits, rrp=None, frp=None, seq=None, rtc=None):
    body = list(flits)
    tail = body[-1]
    if rrp is not None:
        tail = put(tail, RRP_LSB, PTR_BITS, rrp)
    if frp is not None:
        tail = put(tail, FRP_LSB, PTR_BITS, frp)
    if seq is not None:
        tail = put(tail, SEQ_LSB, SEQ_BITS, seq)
    if rtc is not None:
        tail = put(tail, RTC_LSB, RTC_BITS, rtc)
    body[-1] = tail
    return with_crc(body)


def pret(rrp):
    return stamp([header(CMD_PRET, 1)], rrp=rrp)


def tret(rtc, seq, frp, rrp):
    return stamp([header(CMD_TRET, 1)], rrp=rrp, frp=frp, seq=seq, rtc=rtc)


def irtry(start_retry, clear_error_abort, rrp):
    return stamp([header(CMD_IRTRY, 1, int(start_retry), int(clear_error_abort))], rrp=rrp)


def init(flag_a):
    return stamp([header(CMD_INIT, 1, int(flag_a))])


def transaction(cmd, length, payload):
    """A transaction packet as the transaction layer offers it (tail fields zero)."""
    assert cmd >= CMD_FIRST_TRANSACTION and 1 <= length <= 9
    flits = [header(cmd, length, upper=payload & ((1 << 46) - 1))]
    for index in range(1, length):
        flits.append(((payload * 0x9E3779B97F4A7C15 + index) & ((1 << 128) - 1)))
    flits[-1] &= ~TAIL_FIELDS_MASK
    return flits


def decode(flit):
    return {
        "cmd": field(flit, CMD_LSB, CMD_BITS),
        "lng": field(flit, LNG_LSB, LEN_BITS),
        "dln": field(flit, DLN_LSB, LEN_BITS),
        "flag_a": field(flit, FLAG_A_BIT, 1),
        "flag_b": field(flit, FLAG_B_BIT, 1),
        "rrp": field(flit, RRP_LSB, PTR_BITS),
        "frp": field(flit, FRP_LSB, PTR_BITS),
        "seq": field(flit, SEQ_LSB, SEQ_BITS),
        "rtc": field(flit, RTC_LSB, RTC_BITS),
        "crc": field(flit, CRC_LSB, CRC_BITS),
    }


def length_ok(flit):
    cmd = field(flit, CMD_LSB, CMD_BITS)
    lng = field(flit, LNG_LSB, LEN_BITS)
    if lng != field(flit, DLN_LSB, LEN_BITS):
        return False
    if cmd >= CMD_FIRST_TRANSACTION:
        return 1 <= lng <= 9
    return CMD_PRET <= cmd <= CMD_INIT and lng == 1


def is_sequenced(cmd):
    return cmd == CMD_TRET or cmd >= CMD_FIRST_TRANSACTION


def good_single(flit, cmd):
    """A one-flit link-layer packet of the given command with a good CRC, as the scan sees it."""
    return field(flit, CMD_LSB, CMD_BITS) == cmd and length_ok(flit) and packet_crc([flit]) == field(flit, CRC_LSB, CRC_BITS)


def group_kinds(group):
    """The kinds of burst group or INIT group that a received group passes as."""
    flits = [flit for flit in group if flit]
    commands = {field(flit, CMD_LSB, CMD_BITS) for flit in flits}
    if len(commands) != 1 or commands - {CMD_IRTRY, CMD_INIT}:
        return set()
    command = commands.pop()
    if not all(good_single(flit, command) for flit in flits):
        return set()
    if command == CMD_INIT:
        return {"init"}
    kinds = set()
    if all(field(flit, FLAG_A_BIT, 1) for flit in flits):
        kinds.add("start_retry")
    if all(field(flit, FLAG_B_BIT, 1) for flit in flits):
        kinds.add("clear")
    return kinds


class ProtocolError(Exception):
    pass


class RetryEntry:
    def __init__(self, flits, seq, frp, rtc, start):
        self.flits = flits
        self.seq = seq
        self.frp = frp
        self.rtc = rtc
        self.start = start


class LinkEnd:
    """One Phobos-LL block, stepped one flit group per link_clk cycle.

    The options after retry_limit break one rule each (a guard of 0 cycles, no run gap, no SEQ,
    FRP or input-buffer check, no cancel of an INIT with FLAG_A = 1 by a later one with FLAG_A = 0,
    every single good IRTRY or INIT flit acting in error abort, a retry-limit clear that cuts the
    packet on the wire, a replay request counted when it is taken rather than when its
    ClearErrorAbort burst starts), so that the tests can show that they catch the fault.
    """

    def __init__(self, name="end", tail_slots=4, retry_timeout=64, retry_limit=7,
                 init_guard_cycles=INIT_GUARD, run_gap_cycles=RUN_GAP, check_seq=True, check_frp=True,
                 check_overflow=True, cancel_init=True, single_flit_abort=False, finish_on_failure=True,
                 count_at_request=False):
        self.name = name
        self.tail_slots = tail_slots
        self.retry_timeout = max(retry_timeout, 64)
        self.retry_limit = max(retry_limit, 1)
        self.init_guard_cycles = init_guard_cycles
        self.run_gap_cycles = run_gap_cycles
        self.check_seq = check_seq
        self.check_frp = check_frp
        self.check_overflow = check_overflow
        self.cancel_init = cancel_init
        self.single_flit_abort = single_flit_abort
        self.finish_on_failure = finish_on_failure
        self.count_at_request = count_at_request
        self.tl_tx = deque()
        self.tl_rx = []
        self.tl_rx_ready = lambda: True
        self.events = []
        self.cycle = 0
        self.reset()

    # reset and clear
    def reset(self):
        self._clear(init_seen=False)
        self.hold = self.init_guard_cycles
        self.events.append((self.cycle, "reset"))

    def _clear(self, init_seen):
        self.up = False
        self.up_guard = 0
        self.init_seen = init_seen
        self.init_set_received = False
        self.init_set_sent = False
        self.credits = 0
        self.owed = 0
        self.tx_seq = 0
        self.tx_frp = 0
        self.retry = deque()
        self.retry_used = 0
        self.rrp_sent = 0
        self.wire_open = deque()
        self.start_retry_request = False
        self.burst = None
        self.clear_burst_due = False
        self.request_pointer = None
        self.replay_queue = deque()
        self.replaying = False
        self.rx_seq = 0
        self.rx_frp = 0
        self.abort = False
        self.prior_kinds = set()
        self.open_flits = []
        self.open_left = 0
        self.input_committed = deque()
        self.input_pending = []
        self.delivered_flits = []
        self.in_run = False
        self.run_idle = 0
        self.timer = None
        self.attempts = 0
        self.errors = 0
        self.replays = 0
        self.failing = False

    def _link_clear(self, init_seen, reason):
        was_up = self.up
        self._clear(init_seen)
        if not init_seen:
            self.hold = self.init_guard_cycles
        self.events.append((self.cycle, "clear " + reason))
        if was_up:
            self.events.append((self.cycle, "link down"))

    # transaction layer
    def offer(self, packet):
        self.tl_tx.append(list(packet))

    @property
    def input_free(self):
        return INPUT_BUFFER_FLITS - len(self.input_committed) - len(self.input_pending)

    @property
    def retry_free(self):
        return RETRY_BUFFER_FLITS - self.retry_used

    # retry buffer
    def _release(self, pointer):
        if not self.retry:
            if pointer != self.tx_frp:
                raise ProtocolError(f"{self.name}: RRP {pointer} with an empty retry buffer at {self.tx_frp}")
            return
        if pointer == self.retry[0].start:
            return
        if not any(entry.frp == pointer for entry in self.retry):
            raise ProtocolError(f"{self.name}: RRP {pointer} is no packet end in the retry buffer")
        while self.retry:
            entry = self.retry.popleft()
            self.retry_used -= len(entry.flits)
            if entry.frp == pointer:
                break

    def _keep(self, flits):
        self.tx_seq = (self.tx_seq + 1) % 8
        start = self.tx_frp
        self.tx_frp = (self.tx_frp + len(flits)) & PTR_MASK
        rtc = min(self.owed, MAX_RTC)
        self.owed -= rtc
        stamped = stamp(flits, rrp=self.rx_frp, frp=self.tx_frp, seq=self.tx_seq, rtc=rtc)
        self.retry.append(RetryEntry(stamped, self.tx_seq, self.tx_frp, rtc, start))
        self.retry_used += len(flits)
        return stamped

    def _retry_room(self, length):
        return self.retry_used + length <= RETRY_BUFFER_FLITS - 1

    # transmitter
    def transmit(self):
        if not self.up:
            flag = self.init_seen and self.hold == 0
            if flag:
                self.init_set_sent = True
            return init(flag) + [0, 0, 0]
        if self.failing:
            return self._drain()

        # Bursts start at a group boundary. The own StartRetry burst rides on a ClearErrorAbort
        # burst that starts while it is due, and otherwise waits for the end of a replay.
        if self.burst is None and not self.wire_open:
            if self.clear_burst_due:
                self.clear_burst_due = False
                self.burst = [BURST_GROUPS, self.start_retry_request, True]
                self.start_retry_request = False
                if self.request_pointer is not None:
                    self._served(self.request_pointer)
                    self.request_pointer = None
            elif self.start_retry_request and not self.replaying:
                self.start_retry_request = False
                self.burst = [BURST_GROUPS, True, False]
        if self.burst is not None:
            return self._burst_group()

        hold = self.clear_burst_due or (self.start_retry_request and not self.replaying)
        group = []
        tails = 0
        sent_transaction = False
        new_traffic = not hold
        while len(group) < LANES:
            if self.wire_open:
                flit = self.wire_open.popleft()
                group.append(flit)
                if not self.wire_open:
                    tails += 1
                continue
            if tails >= self.tail_slots or hold:
                break
            packet = self._next_packet(new_traffic)
            if packet is None:
                break
            kind, flits = packet
            if kind == "new":
                sent_transaction = True
            else:
                new_traffic = False
            self._send(flits, group)
            if not self.wire_open:
                tails += 1

        quiet = not (group or hold or self.replaying)
        if not sent_transaction and quiet:
            if self.owed > 0 and self._retry_room(1):
                self._send(self._keep([header(CMD_TRET, 1)]), group)
            elif self.rrp_sent != self.rx_frp:
                self._send(pret(self.rx_frp), group)
        while len(group) < LANES:
            group.append(0)
        return group

    # After the retry limit only a started burst or the rest of an open packet goes out.
    def _drain(self):
        if self.burst is not None:
            return self._burst_group()
        group = []
        while self.wire_open and len(group) < LANES:
            group.append(self.wire_open.popleft())
        return group + [0] * (LANES - len(group))

    # Each group of a burst holds TAIL_SLOTS IRTRY flits and NULL flits in the rest.
    def _burst_group(self):
        left, start_retry, clear_error_abort = self.burst
        flit = irtry(start_retry, clear_error_abort, self.rx_frp)[0]
        group = [flit] * self.tail_slots + [0] * (LANES - self.tail_slots)
        self.rrp_sent = self.rx_frp
        self.burst[0] = left - 1
        if left == 1:
            self.burst = None
            if self.failing:
                return group
            if start_retry:
                self.timer = self.retry_timeout
            if clear_error_abort:
                self.replay_queue = deque(self.retry)
                self.replaying = bool(self.replay_queue)
        return group

    def _send(self, flits, group):
        room = LANES - len(group)
        group.extend(flits[:room])
        self.wire_open.extend(flits[room:])
        if field(flits[-1], CMD_LSB, CMD_BITS) != CMD_INIT and field(flits[0], CMD_LSB, CMD_BITS) != CMD_NULL:
            self.rrp_sent = field(flits[-1], RRP_LSB, PTR_BITS)

    def _next_packet(self, new_traffic):
        # replay
        while self.replaying and self.replay_queue:
            entry = self.replay_queue.popleft()
            if entry not in self.retry:
                continue
            if not self.replay_queue:
                self.replaying = False
            return "replay", stamp(entry.flits, rrp=self.rx_frp)
        self.replaying = False

        # new traffic, split at the first refused header
        if not new_traffic or not self.tl_tx:
            return None
        packet = self.tl_tx[0]
        length = len(packet)
        if length > self.credits or not self._retry_room(length):
            return None
        self.tl_tx.popleft()
        self.credits -= length
        return "new", self._keep(packet)

    # Far-end replay request. A ClearErrorAbort burst under way is finished, and the replay then
    # starts from the new pointer. The request is counted when its burst starts, because the link
    # can be cleared before that. Requests that wait for the same burst are served once.
    def _start_retry(self, pointer):
        if self.failing:
            return
        self._release(pointer)
        under_way = bool(self.burst and self.burst[2])
        if not under_way:
            self.clear_burst_due = True
        self.replaying = False
        self.replay_queue = deque()
        if under_way or self.count_at_request:
            self._served(pointer)
        else:
            self.request_pointer = pointer

    def _served(self, pointer):
        self.replays += 1
        self.events.append((self.cycle, f"replay from {pointer}"))

    # Receiver. In error abort only a complete burst acts, at its second group, and INIT flits
    # count only as two INIT groups. A complete ClearErrorAbort burst also restarts framing after
    # it, and errors in its own flits start no error abort.
    def receive(self, group):
        kinds = group_kinds(group)
        complete = kinds & self.prior_kinds
        self.prior_kinds = kinds
        by_groups = self.up and not self.single_flit_abort
        run_seen = False
        if by_groups and "clear" in complete and (self.abort or self.open_left):
            if "start_retry" in complete:
                run_seen = self._burst_request(group)
            elif "start_retry" not in kinds:
                self.in_run = False
            if self.abort:
                self._end_abort()
        else:
            for flit in group:
                if not self.up:
                    self._receive_down(flit)
                elif self.abort:
                    run_seen |= self._receive_abort(flit)
                else:
                    run_seen |= self._receive_up(flit)
            if by_groups and self.abort and "init" in complete:
                self._init_while_up(next(flit for flit in group if flit))
            elif by_groups and self.abort and "start_retry" in complete:
                run_seen = self._burst_request(group)
        if by_groups and self.up and "clear" in complete:
            self.open_left = 0
            self.open_flits = []
            self.input_pending = []
        if self.run_gap_cycles is not None and self.in_run:
            self.run_idle = 0 if run_seen else self.run_idle + 1
            if self.run_idle >= self.run_gap_cycles:
                self.in_run = False

    def _burst_request(self, group):
        if not self.in_run:
            self.in_run = True
            self._start_retry(field(next(flit for flit in group if flit), RRP_LSB, PTR_BITS))
        return True

    def _accept_init(self, flit):
        if self.hold:
            return
        if good_single(flit, CMD_INIT):
            self.init_seen = True
            if field(flit, FLAG_A_BIT, 1):
                self.init_set_received = True
            elif self.cancel_init:
                self.init_set_received = False

    def _receive_down(self, flit):
        self._accept_init(flit)

    # A late INIT with FLAG_A = 1 counts as received, so the link restarts at step 3.
    def _init_while_up(self, flit):
        if not field(flit, FLAG_A_BIT, 1):
            self._link_clear(True, "far-end INIT")
        elif not self.up_guard:
            self._link_clear(True, "far-end still down")
            self.init_set_received = True

    def _end_abort(self):
        self.abort = False
        self.timer = None
        self.attempts = 0
        self.start_retry_request = False
        self.open_left = 0
        self.open_flits = []

    def _receive_abort(self, flit):
        if self.single_flit_abort:
            return self._receive_abort_single(flit)
        if good_single(flit, CMD_IRTRY) and field(flit, FLAG_A_BIT, 1):
            return True
        if flit and packet_crc([flit]) == field(flit, CRC_LSB, CRC_BITS) and length_ok(flit) \
                and field(flit, LNG_LSB, LEN_BITS) == 1:
            self.in_run = False
        return False

    def _receive_abort_single(self, flit):
        if good_single(flit, CMD_INIT):
            self._init_while_up(flit)
            return False
        if good_single(flit, CMD_IRTRY):
            if field(flit, FLAG_A_BIT, 1):
                if not self.in_run:
                    self.in_run = True
                    self._start_retry(field(flit, RRP_LSB, PTR_BITS))
                return True
            if field(flit, FLAG_B_BIT, 1):
                self._end_abort()
            self.in_run = False
            return False
        if flit and packet_crc([flit]) == field(flit, CRC_LSB, CRC_BITS) and length_ok(flit) \
                and field(flit, LNG_LSB, LEN_BITS) == 1:
            self.in_run = False
        return False

    def _enter_abort(self):
        self.abort = True
        self.errors += 1
        self.input_pending = []
        self.open_flits = []
        self.open_left = 0
        self.in_run = False
        self.start_retry_request = True
        self.attempts = 1
        self.timer = None
        self.events.append((self.cycle, "error abort"))

    def _receive_up(self, flit):
        if self.open_left == 0:
            if flit == 0:
                return False
            cmd = field(flit, CMD_LSB, CMD_BITS)
            if cmd == CMD_NULL or not length_ok(flit):
                self._enter_abort()
                return False
            self.open_flits = [flit]
            self.open_left = field(flit, LNG_LSB, LEN_BITS) - 1
        else:
            self.open_flits.append(flit)
            self.open_left -= 1
        cmd = field(self.open_flits[0], CMD_LSB, CMD_BITS)
        if cmd >= CMD_FIRST_TRANSACTION:
            if self.input_free <= 0 and self.check_overflow:
                self._enter_abort()
                return False
            self.input_pending.append((flit, len(self.open_flits) == 1, self.open_left == 0))
        if self.open_left:
            return False

        # tail checks
        self.group_tails += 1
        packet = self.open_flits
        self.open_flits = []
        tail = packet[-1]
        good = self.group_tails <= self.tail_slots and packet_crc(packet) == field(tail, CRC_LSB, CRC_BITS)
        if good and is_sequenced(cmd):
            if self.check_seq and field(tail, SEQ_LSB, SEQ_BITS) != (self.rx_seq + 1) % 8:
                good = False
            if self.check_frp and field(tail, FRP_LSB, PTR_BITS) != (self.rx_frp + len(packet)) & PTR_MASK:
                good = False
        if not good:
            self._enter_abort()
            return False
        return self._good_packet(cmd, packet)

    def _good_packet(self, cmd, packet):
        tail = packet[-1]
        if cmd == CMD_INIT:
            self._init_while_up(tail)
            return False
        if cmd == CMD_IRTRY and field(packet[0], FLAG_A_BIT, 1):
            if not self.in_run:
                self.in_run = True
                self._start_retry(field(tail, RRP_LSB, PTR_BITS))
            return True
        self.in_run = False
        if is_sequenced(cmd):
            self.rx_seq = field(tail, SEQ_LSB, SEQ_BITS)
            self.rx_frp = field(tail, FRP_LSB, PTR_BITS)
            self.credits += field(tail, RTC_LSB, RTC_BITS)
            if self.credits > INPUT_BUFFER_FLITS:
                raise ProtocolError(f"{self.name}: credits above the input buffer size")
        if cmd >= CMD_FIRST_TRANSACTION:
            self.input_committed.extend(self.input_pending)
            self.input_pending = []
        self._release(field(tail, RRP_LSB, PTR_BITS))
        return False

    # transaction layer side of the input buffer
    def deliver(self):
        """The group presented at tl_rx this cycle as (flit, sop, eop) tuples, taken when ready."""
        group = list(self.input_committed)[:LANES]
        if not group or not self.tl_rx_ready():
            return []
        for flit, start, end in group:
            self.input_committed.popleft()
            if start:
                self.delivered_flits = []
            self.delivered_flits.append(flit)
            if end:
                self.tl_rx.append(self.delivered_flits)
                self.delivered_flits = []
        self.owed += len(group)
        return group

    # link control, once per cycle after transmit and receive
    def control(self, phy_trained=True):
        if not phy_trained:
            if self.up or self.init_seen:
                self._link_clear(False, "PHY not trained")
            return
        if self.hold:
            self.hold -= 1
        if self.up_guard:
            self.up_guard -= 1
        if not self.up:
            if self.init_seen and self.init_set_received and self.init_set_sent:
                self.up = True
                self.up_guard = self.init_guard_cycles
                self.credits = INPUT_BUFFER_FLITS
                self.events.append((self.cycle, "link up"))
            return
        if self.abort and self.timer is not None:
            self.timer -= 1
            if self.timer <= 0:
                self.timer = None
                if self.attempts >= self.retry_limit:
                    self.failing = True
                else:
                    self.attempts += 1
                    self.start_retry_request = True

        # The retry-limit clear waits for the packet or burst on the wire, because the far end
        # would take a cut packet as a CRC error and count it.
        on_wire = self.burst is not None or bool(self.wire_open)
        if self.failing and not (on_wire and self.finish_on_failure):
            self.events.append((self.cycle, "link failed"))
            self._link_clear(False, "retry limit")

    def step(self, group_in, phy_trained=True):
        """One link_clk cycle: returns the group sent."""
        self.group_tails = 0
        group_out = self.transmit()
        if phy_trained:
            self.receive(group_in)
        self.deliver()
        self.control(phy_trained)
        self.cycle += 1
        return group_out


class Link:
    """Two ends joined by wires of a fixed delay, with optional bit errors."""

    def __init__(self, delay=3, seed=1, error_rate=0.0, **options):
        self.a = LinkEnd("a", **options)
        self.b = LinkEnd("b", **options)
        self.delay = delay
        self.rng = random.Random(seed)
        self.error_rate = error_rate
        self.errors_injected = 0
        self.wire_ab = deque([[0] * LANES] * delay)
        self.wire_ba = deque([[0] * LANES] * delay)
        self.cycle = 0

    def _corrupt(self, group):
        if self.error_rate and self.rng.random() < self.error_rate:
            group = list(group)
            lane = self.rng.randrange(LANES)
            group[lane] ^= 1 << self.rng.randrange(FLIT_BITS)
            self.errors_injected += 1
        return group

    def step(self):
        in_a = self.wire_ba.popleft()
        in_b = self.wire_ab.popleft()
        out_a = self.a.step(in_a)
        out_b = self.b.step(in_b)
        self.wire_ab.append(self._corrupt(out_a))
        self.wire_ba.append(self._corrupt(out_b))
        self.cycle += 1

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def run_until(self, condition, limit):
        for _ in range(limit):
            if condition():
                return True
            self.step()
        return condition()

    def idle(self):
        if any(any(group) for group in list(self.wire_ab) + list(self.wire_ba)):
            return False
        return all(end.up and not end.abort and not end.tl_tx and not end.retry and not end.input_committed
                   and not end.wire_open and end.owed == 0 and end.credits == INPUT_BUFFER_FLITS
                   for end in (self.a, self.b))
