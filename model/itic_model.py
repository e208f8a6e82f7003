#!/usr/bin/env python3
# Banjul-ITIC reference model

import sys

GSHIFT = 4
HISTORY_DEPTH = 32
TAIL_CYCLES = 64

# A sync is taken when its group is in the input register in cycle F+4 or later, F being
# the first cycle with ACTIVE = 0 (or the first cycle after the configuration copy).
PREFETCH_CYCLES = 4
MAX_FRAME_LEN = 10240
MAX_ERR_LAG = 24
LOCK_PAIRS = 256
PHASE_STEP = 12

ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_STATUS = 0x008
ADDR_EVENTS = 0x00C
ADDR_FRAME_LEN = 0x010
ADDR_LAGS = 0x014
ADDR_GAINS = 0x018
ADDR_ROLE_LEN = 0x01C
ADDR_ROLE = (0x020, 0x024, 0x028, 0x02C)
ADDR_LOCK_THR = 0x030
ADDR_SNAP = 0x040
ADDR_SNAP_SIDE = (0x100, 0x180)
ID_VALUE = 0x49544943

# Gains at reset: MU, KP, KI, KC and the lock threshold
RESET_MU = 0
RESET_KP = 8
RESET_KI = 6
RESET_KC = 4
RESET_LOCK_THR = 16


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high
    if value < low:
        return low
    return value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def word32(value):
    return value & 0xFFFFFFFF


def pack_lanes(lanes):
    word = 0
    for i, lane in enumerate(lanes):
        word |= (lane & 0xFF) << (8 * i)
    return word


def unpack_lanes(word):
    return [to_signed(word >> (8 * i), 8) for i in range(4)]


def make_gains(mu, kp, ki, kc):
    return mu | kp << 8 | ki << 16 | kc << 24


def make_role(up_set, lo_set, cap_set, up_en, lo_en, cap_en):
    return up_set | lo_set << 4 | cap_set << 8 | up_en << 12 | lo_en << 13 | cap_en << 14


RESET_ROLES = (make_role(2, 1, 0, 1, 1, 1), make_role(0, 2, 1, 1, 1, 1),
               make_role(1, 0, 2, 1, 1, 1), 0)


class Role:
    def __init__(self, word):
        self.up_set = word & 3
        self.lo_set = word >> 4 & 3
        self.cap_set = word >> 8 & 3
        self.up_en = word >> 12 & 1
        self.lo_en = word >> 13 & 1
        self.cap_en = word >> 14 & 1


class Config:
    """Read-domain copy of the configuration registers."""

    def __init__(self, regs):
        self.frame_len = regs.frame_len
        self.err_lag = regs.lags & 0x1F
        self.dec_lag = regs.lags >> 8 & 0xFF
        self.mu = regs.gains & 0xF
        self.kp = regs.gains >> 8 & 0xF
        self.ki = regs.gains >> 16 & 0xF
        self.kc = regs.gains >> 24 & 0xF
        self.role_len = regs.role_len
        self.roles = [Role(word) for word in regs.roles]
        self.lock_thr = regs.lock_thr
        self.role_restart = regs.ctrl >> 1 & 1
        self.tap_clear = regs.ctrl >> 2 & 1


class Registers:
    """Fabric-domain register file with the write checks of the interface."""

    def __init__(self):
        self.ctrl = 0
        self.frame_len = MAX_FRAME_LEN
        self.lags = 0
        self.gains = make_gains(RESET_MU, RESET_KP, RESET_KI, RESET_KC)
        self.role_len = 3
        self.roles = list(RESET_ROLES)
        self.lock_thr = RESET_LOCK_THR
        self.rd_reset = 0
        self.snap_busy = 0
        self.snap_valid = 0
        self.snap_invalid = 0
        self.snapshot = {}
        self.frames_started = 0
        self.frames_ended = 0

    @property
    def run(self):
        return self.ctrl & 1

    @property
    def abort(self):
        return self.ctrl >> 3 & 1

    def check_write(self, addr, data, active):
        cfg = {ADDR_FRAME_LEN, ADDR_LAGS, ADDR_GAINS, ADDR_ROLE_LEN, ADDR_LOCK_THR} | set(ADDR_ROLE)
        if addr in cfg and (self.run or active):
            return False
        if addr == ADDR_CTRL:
            # RUN = 1 is refused while a frame is active, together with ABORT, and
            # with ROLE_RESTART or TAP_CLEAR while RUN is already 1
            return not (data & 1 and (active or data & 8 or self.run and data & 6))
        if addr == ADDR_STATUS:
            return True
        if addr == ADDR_SNAP:
            return not self.snap_busy
        if addr == ADDR_FRAME_LEN:
            return 1 <= data & 0x3FFF <= MAX_FRAME_LEN
        if addr == ADDR_LAGS:
            return data & 0x1F <= MAX_ERR_LAG
        if addr == ADDR_ROLE_LEN:
            return 1 <= data & 7 <= 4
        if addr in ADDR_ROLE:
            role = Role(data)
            if 3 in (role.up_set, role.lo_set, role.cap_set):
                return False
            enabled = [s for s, en in ((role.up_set, role.up_en), (role.lo_set, role.lo_en),
                                       (role.cap_set, role.cap_en)) if en]
            return len(enabled) == len(set(enabled))
        return addr in (ADDR_GAINS, ADDR_LOCK_THR)

    def write(self, addr, data):
        if addr == ADDR_CTRL:
            self.ctrl = data & 0xF
        elif addr == ADDR_STATUS:
            if data & 2:
                self.rd_reset = 0
        elif addr == ADDR_SNAP:
            if data & 1:
                self.snap_busy = 1
                self.snap_valid = 0
                self.snap_invalid = 0
        elif addr == ADDR_FRAME_LEN:
            self.frame_len = data & 0x3FFF
        elif addr == ADDR_LAGS:
            self.lags = data & 0xFF1F
        elif addr == ADDR_GAINS:
            self.gains = data & 0x0F0F0F0F
        elif addr == ADDR_ROLE_LEN:
            self.role_len = data & 7
        elif addr in ADDR_ROLE:
            self.roles[ADDR_ROLE.index(addr)] = data & 0x7333
        elif addr == ADDR_LOCK_THR:
            self.lock_thr = data & 0x3FF

    def read(self, addr, active):
        if addr == ADDR_ID:
            return ID_VALUE
        if addr == ADDR_CTRL:
            return self.ctrl
        if addr == ADDR_STATUS:
            return (active | self.rd_reset << 1 | self.snap_busy << 2
                    | self.snap_valid << 3 | self.snap_invalid << 4)
        if addr == ADDR_EVENTS:
            return (self.frames_started & 0xFFFF) | (self.frames_ended & 0xFFFF) << 16
        if addr == ADDR_FRAME_LEN:
            return self.frame_len
        if addr == ADDR_LAGS:
            return self.lags
        if addr == ADDR_GAINS:
            return self.gains
        if addr == ADDR_ROLE_LEN:
            return self.role_len
        if addr in ADDR_ROLE:
            return self.roles[ADDR_ROLE.index(addr)]
        if addr == ADDR_LOCK_THR:
            return self.lock_thr
        if addr in self.snapshot:
            return self.snapshot[addr] if self.snap_valid and not self.snap_busy else 0
        return 0


class NeighbourSet:
    def __init__(self):
        self.bits = bytearray(4 * MAX_FRAME_LEN)
        self.complete = False
        self.length = 0


class Group:
    """One group of four samples on its way through the sample path."""

    __slots__ = ("lanes", "sync", "in_frame", "first", "bits", "sc", "est", "diff")

    def __init__(self, lanes, sync):
        self.lanes = lanes
        self.sync = sync
        self.in_frame = False
        self.first = False
        self.bits = [None, None]
        self.sc = [0, 0]
        self.est = [None, None]
        self.diff = None


class HistoryEntry:
    __slots__ = ("bits", "slopes", "sc")

    def __init__(self, bits, slopes, sc):
        self.bits = bits
        self.slopes = slopes
        self.sc = sc


class Side:
    """One neighbour side: window, FIR, history, LMS and tracker."""

    def __init__(self, name, ntaps, acc_timing=0):
        self.name = name
        self.ntaps = ntaps
        self.acc_timing = acc_timing
        self.zero_bits = [0] * (ntaps + 3)
        self.reset()

    def reset(self):
        n = self.ntaps
        self.acc = [0] * n
        self.w = 0
        self.slip_q = 0
        self.step_q = 0
        self.slip_count = 0
        self.offset = 0
        self.freq = 0
        self.phase = 0
        self.ct = 0
        self.balance = (0, 0, 0)
        self.lock_count = 0
        self.net_slips = 0
        self.enabled = False
        self.stale = False
        self.set_index = 0
        self.est_prev = 0
        self.history = [None] * HISTORY_DEPTH
        self.broadcast = None
        self.gradient = None
        self.aligned = None
        self.aligned_late = None
        self.loop_in = None
        self.slip_log = []

    def taps(self):
        return [acc >> 10 for acc in self.acc]

    def tap_balance(self, taps):
        half = self.ntaps // 2
        early = sum(abs(t) for t in taps[:half])
        late = sum(abs(t) for t in taps[half:])
        return late - early, late + early, self.offset + 1024 * self.slip_q

    def centre_term(self, kc):
        difference, total, offset = self.balance
        return sat(((difference << 10) + (difference << 7) - total * offset) >> (kc + 8), 9)

    # window of a group at its extraction edge
    def extract(self, group, first, sets):
        slip = self.slip_q
        if first:
            base = -(self.ntaps // 2)
        else:
            base = self.w + slip
        group.sc[self.index] = (self.slip_count + slip) & 7
        if group.in_frame and self.enabled:
            nset = sets[self.set_index]
            limit = 4 * nset.length
            bits = []
            for position in range(base, base + self.ntaps + 3):
                if 0 <= position < limit:
                    bits.append(1 if nset.bits[position] else -1)
                else:
                    bits.append(0)
            group.bits[self.index] = bits
        else:
            group.bits[self.index] = self.zero_bits

    def fir(self, bits, taps):
        n = self.ntaps
        if bits is self.zero_bits:
            return [0, 0, 0, 0]
        return [sum(t * a for t, a in zip(taps, bits[i:i + n])) for i in range(4)]

    # history entry written at edge 5 of a group
    def history_entry(self, group):
        if group is None or not group.in_frame or not self.enabled:
            return None
        est = group.est[self.index]
        previous = 0 if group.first else self.est_prev
        slopes = [est[0] - previous, est[1] - est[0], est[2] - est[1], est[3] - est[2]]
        self.est_prev = est[3]
        return HistoryEntry(group.bits[self.index], slopes, group.sc[self.index])

    def edge(self, cfg, err_reg, history_read, new_entry, history_write, frame_start):
        """Error path, tracker and accumulators at one clock edge."""
        n = self.ntaps
        taps = self.taps()
        balance_next = self.tap_balance(taps)

        # loop edge (x+6)
        slip_next = 0
        step_next = 0
        if self.loop_in is not None:
            kp, ki = self.loop_in
            r = sat((self.freq >> 10) + kp, 9)
            self.freq = sat(self.freq + ki, 24)
            p = self.phase + r
            step_next = 1 if p >= PHASE_STEP else -1 if p <= -PHASE_STEP else 0
            self.phase = sat(p - PHASE_STEP * step_next, 6)
            o = self.offset + r + self.ct
            slip_next = 1 if o >= 512 else -1 if o < -512 else 0
            self.offset = o - 1024 * slip_next
            self.net_slips += slip_next
            if abs(kp) <= cfg.lock_thr:
                self.lock_count = min(self.lock_count + 1, LOCK_PAIRS)
            else:
                self.lock_count = 0

        # loop inputs (x+5)
        loop_next = None
        if self.aligned is not None:
            pd = self.aligned[1]
            loop_next = (sat(pd >> cfg.kp, 10), pd >> cfg.ki)

        # aligned gradient (x+4)
        aligned_next = None
        if self.gradient is not None:
            g, prods, sc = self.gradient
            d = (self.slip_count + self.slip_q - sc) & 7
            if d >= 4:
                d -= 8
            ga = [0] * n
            if -2 <= d <= 2:
                for j in range(n):
                    if 0 <= j + d < n:
                        ga[j] = sat((g[j + d] << GSHIFT) >> cfg.mu, 20)
            aligned_next = (ga, sum(prods))

        # gradient and products (x+3)
        gradient_next = None
        if self.broadcast is not None:
            errors, entry = self.broadcast
            bits = entry.bits
            g = [errors[0] * bits[j] + errors[1] * bits[j + 1] + errors[2] * bits[j + 2]
                 + errors[3] * bits[j + 3] for j in range(n)]
            prods = [errors[i] * entry.slopes[i] for i in range(4)]
            gradient_next = (g, prods, entry.sc)

        # broadcast register (x+2)
        broadcast_next = None
        if err_reg is not None and history_read is not None:
            broadcast_next = (err_reg, history_read)

        # accumulators: adders, then the slip select
        if self.acc_timing < 0:
            source = aligned_next
        elif self.acc_timing > 0:
            source = self.aligned_late
        else:
            source = self.aligned
        acc = self.acc
        if source is not None or self.step_q or self.slip_q:
            total = list(acc)
            if source is not None:
                ga = source[0]
                total = [a + b for a, b in zip(total, ga)]
            if self.step_q:
                padded = [0, 0] + taps + [0, 0]
                for j in range(n):
                    near = padded[j + 1] - padded[j + 3]
                    far = padded[j] - padded[j + 4]
                    total[j] += self.step_q * ((near << 3) - far)
            total = [sat(v, 20) for v in total]
            if self.slip_q == 1:
                total = total[1:] + [0]
            elif self.slip_q == -1:
                total = [0] + total[:-1]
            self.acc = total

        self.ct = self.centre_term(cfg.kc)
        self.balance = balance_next
        # S is not cleared at frame start; only differences of it are used
        self.slip_count = (self.slip_count + self.slip_q) & 7
        if self.slip_q:
            self.slip_log.append(self.slip_q)
        self.slip_q = slip_next
        self.step_q = step_next
        self.aligned_late = self.aligned
        self.aligned = aligned_next
        self.loop_in = loop_next
        self.gradient = gradient_next
        self.broadcast = broadcast_next
        self.history[history_write] = new_entry

        if frame_start:
            self.offset = 0
            self.freq = 0
            self.phase = 0
            self.net_slips = 0
            self.lock_count = 0

    def snapshot_words(self, base, sync_missed):
        words = {}
        taps = self.taps()
        # tap words above NTAPS read 0
        for j in range(16):
            words[base + 4 * j] = word32(taps[j]) if j < self.ntaps else 0
        words[base + 0x40] = word32(self.offset)
        words[base + 0x44] = word32(self.freq)
        lock = 1 if self.lock_count >= LOCK_PAIRS else 0
        words[base + 0x48] = (self.net_slips & 0xFFFF) | lock << 16 | self.stale << 17 | sync_missed << 18
        return words


class Block:
    """The whole block, one call of clock() per clk_rd cycle."""

    def __init__(self, ntaps=12, acc_timing=0):
        self.ntaps = ntaps
        self.regs = Registers()
        self.sets = [NeighbourSet() for _ in range(3)]
        self.sides = [Side("up", ntaps, acc_timing), Side("lo", ntaps, acc_timing)]
        for index, side in enumerate(self.sides):
            side.index = index
        self.cycle = 0
        self.reset_read_domain()

    def reset_read_domain(self):
        for side in self.sides:
            side.reset()
        for nset in self.sets:
            nset.complete = False
        self.copy = None
        self.run_dropped = False
        self.last_cfg = Config(self.regs)
        self.active = False
        self.armed_from = None
        self.role_index = 0
        self.sync_missed = 0
        self.in_reg = None
        self.window = None
        self.fir1 = None
        self.fir2 = None
        self.transport = None
        self.subtract = None
        self.out_valid = 0
        self.out_data = 0
        self.err_reg = None
        self.dec_reg = None
        self.taken = 0
        self.frame_len = 0
        self.last_out_cycle = None
        self.capture = None

    # configuration copy and drop
    def update_copy(self):
        # a RUN = 0 during a frame drops the copy at the frame end
        if self.active:
            if self.copy is not None and not self.regs.run:
                self.run_dropped = True
            return
        if self.copy is not None and self.run_dropped:
            self.copy = None
            self.armed_from = None
            self.run_dropped = False
        if self.copy is None and self.regs.run:
            self.copy = Config(self.regs)
            self.last_cfg = self.copy
            self.armed_from = self.cycle + 1 + PREFETCH_CYCLES
            # an index beyond a shorter ROLE_LEN restarts at entry 0
            if self.copy.role_restart or self.role_index >= self.copy.role_len:
                self.role_index = 0
            if self.copy.tap_clear:
                for side in self.sides:
                    side.acc = [0] * self.ntaps
        elif self.copy is not None and not self.regs.run:
            self.copy = None
            self.armed_from = None

    # a sync in the input register during cycle t is taken at edge t+1
    def armed(self, t):
        return (not self.active and self.copy is not None and t >= self.armed_from
                and self.regs.run and not self.regs.abort)

    def start_frame(self, start_cycle):
        cfg = self.copy
        role = cfg.roles[self.role_index]
        self.active = True
        self.taken = 0
        self.frame_len = cfg.frame_len

        # SYNC_MISSED and the stale flags describe the frame that started last
        self.sync_missed = 0
        self.regs.frames_started += 1
        first_out = start_cycle + 6
        for side, en, set_index in ((self.sides[0], role.up_en, role.up_set),
                                    (self.sides[1], role.lo_en, role.lo_set)):
            side.set_index = set_index
            side.enabled = bool(en and self.sets[set_index].complete)
            side.stale = 1 if en and not self.sets[set_index].complete else 0
            side.slip_log = []
        # the capture set loses its complete flag when the frame starts
        if role.cap_en:
            self.sets[role.cap_set].complete = False
            self.capture = {"set": role.cap_set, "start": first_out + cfg.dec_lag,
                            "count": 0, "done_cycle": None}
        else:
            self.capture = None

    def end_frame(self):
        self.active = False
        self.regs.frames_ended += 1
        self.role_index = (self.role_index + 1) % self.copy.role_len
        self.armed_from = self.cycle + 1 + PREFETCH_CYCLES

    def clock(self, smp_valid=0, smp_sync=0, smp_data=0, err_valid=0, err_data=0,
              dec_valid=0, dec_data=0):
        """Advance one cycle; returns smp_out_valid and smp_out_data of this cycle."""
        t = self.cycle
        outputs = (self.out_valid, self.out_data)
        cfg = self.copy if self.copy is not None else self.last_cfg

        # output register (edge 7)
        group = self.subtract
        if group is not None:
            self.out_valid = 1
            self.out_data = pack_lanes([sat((d + 4) >> 3, 8) for d in group.diff])
        else:
            self.out_valid = 0

        # subtraction (edge 6)
        group = self.transport
        if group is not None:
            group.diff = [8 * group.lanes[i] - group.est[0][i] - group.est[1][i] for i in range(4)]
        self.subtract = group

        # transport and history write (edge 5)
        group = self.fir2
        history_write = (t + 1) % HISTORY_DEPTH
        history_read = (t - cfg.err_lag - 3) % HISTORY_DEPTH
        new_entries = [side.history_entry(group) for side in self.sides]
        self.transport = group
        self.fir2 = self.fir1

        # FIR with the taps of this cycle (edge 3)
        group = self.window
        if group is not None:
            for side in self.sides:
                group.est[side.index] = side.fir(group.bits[side.index], side.taps())
        self.fir1 = group

        # frame control and window extraction (edge 2); a group outside a frame passes with est 0
        group = self.in_reg
        frame_start = False
        if group is not None:
            if self.active and self.taken < self.frame_len:
                group.in_frame = True
                if group.sync:
                    self.sync_missed = 1
            elif group.sync and self.armed(t):
                self.start_frame(t)
                frame_start = True
                group.in_frame = True
                group.first = True
            elif group.sync:
                self.sync_missed = 1
            if group.in_frame:
                self.taken += 1
                if self.taken == self.frame_len:
                    self.last_out_cycle = t + 6

        # ABORT: take no more groups, drain from this cycle, close the capture
        if self.active and self.regs.abort:
            if self.taken < self.frame_len:
                self.frame_len = self.taken
                self.last_out_cycle = t + 6
            self.capture = None
        for side in self.sides:
            in_frame = group is not None and group.in_frame
            slip = side.slip_q
            if group is not None:
                side.extract(group, frame_start, self.sets)
            if frame_start:
                side.w = -(self.ntaps // 2) + 4
            else:
                side.w += (4 if in_frame else 0) + slip
        self.window = group

        # error path, tracker and accumulators
        err_reg = self.err_reg
        for side, entry in zip(self.sides, new_entries):
            read = side.history[history_read]
            side.edge(cfg, err_reg, read, entry, history_write, frame_start)

        # capture of decisions
        capture = self.capture
        if self.active and capture is not None and self.dec_reg is not None:
            if t - 1 >= capture["start"] and capture["count"] < self.frame_len:
                nset = self.sets[capture["set"]]
                base = 4 * capture["count"]
                for i in range(4):
                    nset.bits[base + i] = self.dec_reg >> i & 1
                capture["count"] += 1
                # complete from cycle x+2 for the last decision group at the ports in cycle x
                if capture["count"] == self.frame_len:
                    nset.complete = True
                    nset.length = self.frame_len
                    capture["done_cycle"] = t + 1

        # frame end: ACTIVE is 0 from cycle max(last output + 65, last decision + 3)
        if self.active and self.taken == self.frame_len and self.last_out_cycle is not None:
            tail_done = t + 1 >= self.last_out_cycle + TAIL_CYCLES + 1
            capture_done = capture is None or (capture["done_cycle"] is not None
                                               and t >= capture["done_cycle"])
            if tail_done and capture_done:
                self.end_frame()
                self.last_out_cycle = None

        # input registers (edge 1)
        self.in_reg = Group(unpack_lanes(smp_data), bool(smp_sync)) if smp_valid else None
        self.err_reg = unpack_lanes(err_data) if err_valid else None
        self.dec_reg = dec_data & 0xF if dec_valid else None

        self.cycle += 1
        self.update_copy()
        return outputs

    def clock_in_reset(self):
        """One cycle with the synchronized read-domain reset asserted."""
        if self.active:
            self.active = False
        self.reset_read_domain()
        self.regs.rd_reset = 1
        if self.regs.snap_busy:
            self.regs.snap_busy = 0
            self.regs.snap_valid = 0
            self.regs.snap_invalid = 1
        self.cycle += 1
        return (0, 0)

    def take_snapshot(self):
        words = {}
        for side, base in zip(self.sides, ADDR_SNAP_SIDE):
            words.update(side.snapshot_words(base, self.sync_missed))
        self.regs.snapshot = words
        self.regs.snap_busy = 0
        self.regs.snap_valid = 1

    def load_set(self, index, bits):
        """Preload a neighbour set as if it had been captured (studies only)."""
        nset = self.sets[index]
        for position, bit in enumerate(bits):
            nset.bits[position] = bit
        nset.complete = True
        nset.length = len(bits) // 4


class CaseError(Exception):
    pass


def replay(path, ntaps=12, acc_timing=0, verbose=True):
    """Play a case file into a fresh model and compare every expectation."""
    block = Block(ntaps, acc_timing)
    regs = block.regs
    reset_left = 0
    mismatches = 0
    cycles = 0
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].split()
            if not line:
                continue
            if line[0] == "B":
                line = line[1:]
            kind = line[0]
            if kind in ("C", "E"):
                addr, data = int(line[1], 16), int(line[2], 16)
                accepted = regs.check_write(addr, data, block.active)
                if accepted:
                    regs.write(addr, data)
                    block.update_copy()
                if accepted != (kind == "C"):
                    raise CaseError(f"{path}:{number}: write {addr:03x} gave {'OKAY' if accepted else 'ERROR'}")
            elif kind == "Q":
                addr, data = int(line[1], 16), int(line[2], 16)
                value = regs.read(addr, int(block.active))
                if value != data:
                    mismatches += 1
                    if verbose and mismatches <= 5:
                        print(f"{path}:{number}: read {addr:03x} gives {value:08x}, file says {data:08x}")
            elif kind == "N":
                if block.active:
                    raise CaseError(f"{path}:{number}: snapshot while a frame is active")
                block.take_snapshot()
            elif kind == "A":
                limit = block.cycle + 100000
                while block.active or (block.armed_from is not None and block.cycle < block.armed_from):
                    if block.cycle > limit:
                        raise CaseError(f"{path}:{number}: frame never ends")
                    if block.clock()[0]:
                        raise CaseError(f"{path}:{number}: output while polling ACTIVE")
                    cycles += 1
            elif kind == "W":
                for _ in range(int(line[1], 16)):
                    if block.clock()[0]:
                        raise CaseError(f"{path}:{number}: output during W")
                    cycles += 1
            elif kind == "K":
                reset_left = int(line[1], 16) + 2
            elif kind == "S":
                fields = [int(f, 16) for f in line[1:]]
                v, s, smp, ev, err, dv, dec, ov, out = fields
                if reset_left:
                    got = block.clock_in_reset()
                    reset_left -= 1
                else:
                    got = block.clock(v, s, smp, ev, err, dv, dec)
                cycles += 1
                if got[0] != ov or (ov and got[1] != out):
                    mismatches += 1
                    if verbose and mismatches <= 5:
                        print(f"{path}:{number}: expected {ov} {out:08x}, model gives {got[0]} {got[1]:08x}")
            else:
                raise CaseError(f"{path}:{number}: unknown line {kind}")
    if verbose:
        print(f"replay {path}: {cycles} cycles, {mismatches} mismatches")
    return mismatches


if __name__ == "__main__":
    failed = 0
    for case in sys.argv[1:]:
        try:
            failed += replay(case) != 0
        except CaseError as error:
            print(error)
            failed += 1
    sys.exit(1 if failed else 0)
