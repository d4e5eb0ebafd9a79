"""Reference model of the Grison-MPS multi-panel synchronizer, at its ports and registers."""

MASK32 = 0xFFFFFFFF
ANGLES = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]
GAIN_REF = 318220
COEF_LIMIT = 2047
ID_VALUE = 0x4D505301

OKAY = 0
SLVERR = 2

# register offsets
REG_ID = 0x000
REG_STATUS = 0x004
REG_APPLY = 0x008
REG_BASE_DELAY = 0x00C
REG_MARKER_WINDOW = 0x010
REG_BURST_OFFSET = 0x014
REG_THRESHOLD = 0x018
REG_OFFSET = 0x020
REG_REF = 0x040
REG_EVENT_COUNT = 0x050
REG_DELAY = 0x060
REG_PHASE = 0x080
REG_MAGNITUDE = 0x0C0
REG_COEF = 0x100

STAGING_FIELDS = {REG_BASE_DELAY: 0xFF, REG_MARKER_WINDOW: 0xFF, REG_BURST_OFFSET: 0xFF,
                  REG_THRESHOLD: 0xFFFFFF}
STAGING_FIELDS.update({REG_OFFSET + 4 * p: 0xFF for p in range(8)})
STAGING_FIELDS.update({REG_REF + 4 * n: MASK32 for n in range(4)})
STAGING_RESET = {address: 0 for address in STAGING_FIELDS}
STAGING_RESET[REG_MARKER_WINDOW] = 32

CORE_REGISTERS = [REG_STATUS, REG_EVENT_COUNT]
CORE_REGISTERS += [REG_DELAY + 4 * p for p in range(8)]
CORE_REGISTERS += [REG_PHASE + 4 * c for c in range(16)]
CORE_REGISTERS += [REG_MAGNITUDE + 4 * c for c in range(16)]
CORE_REGISTERS += [REG_COEF + 4 * c for c in range(16)]
CORE_RESET = {address: 0 for address in CORE_REGISTERS}
CORE_RESET.update({REG_COEF + 4 * c: 0x7FF for c in range(16)})

# status bits
ST_PENDING = 1 << 0
ST_TAKEN = 1 << 1
ST_CANCELLED = 1 << 2
ST_RUNNING = 1 << 3
ST_SOLVING = 1 << 4

# read windows around internal events, in clk cycles
EARLY = 4
LATE = 24
WRITE_LATE = 8
RESET_LATE = 8
AXI_RESET_LATE = 12

# beam samples that a core reset may still let out, relative to the falling pin
RESET_CUT_FIRST = 2
RESET_CUT_LAST = 4
# the same with scan_mode high, where the pin acts without the synchronizer
BYPASS_CUT_FIRST = 0
BYPASS_CUT_LAST = 0
# cycles in which a taken apply may still look pending to the register file
TAKE_SETTLE = 16
# cycles after rst_n rises in which a trigger may be lost
RELEASE_UNSURE = 3


class Ambiguous(Exception):
    pass


def sext(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


def cordic(sum_i, sum_q):
    if sum_i < 0:
        x, y, z, u, v = -sum_i, -sum_q, 32768, -GAIN_REF, 0
    else:
        x, y, z, u, v = sum_i, sum_q, 0, GAIN_REF, 0
    for i, angle in enumerate(ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
            u, v = u + (v >> i), v - (u >> i)
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
            u, v = u - (v >> i), v + (u >> i)
    phase = z % 65536
    cos = clamp((u + 128) >> 8, -COEF_LIMIT, COEF_LIMIT)
    sin = clamp((v + 128) >> 8, -COEF_LIMIT, COEF_LIMIT)
    return phase, x, cos, sin


def noise(cycle, lane, seed, shift):
    """Default lane sample, the same formula as the testbench's."""
    h = (cycle * 0x9E3779B1 + lane * 0x7F4A7C15 + seed * 0x632BE5AB) & MASK32
    h ^= h >> 16
    h = (h * 0x85EBCA6B) & MASK32
    h ^= h >> 13
    h = (h * 0xC2B2AE35) & MASK32
    h ^= h >> 16
    return sext(h & 0xFFFF, 16) >> shift, sext(h >> 16, 16) >> shift


def beam_round(samples, coefs):
    """samples and coefs per channel; None marks a channel that gives zero."""
    sums = [0, 0, 0, 0]
    for c in range(16):
        if samples[c] is None:
            continue
        x_i, x_q = samples[c]
        cos, sin = coefs[c]
        pol = c % 2
        sums[2 * pol] += x_i * cos - x_q * sin
        sums[2 * pol + 1] += x_i * sin + x_q * cos
    return [(value + 1024) >> 11 for value in sums]


class Config:
    """Core copy of the staging set."""

    def __init__(self, staging=None):
        staging = staging or STAGING_RESET
        self.base = staging[REG_BASE_DELAY]
        self.window = staging[REG_MARKER_WINDOW]
        self.burst_offset = staging[REG_BURST_OFFSET]
        self.threshold = staging[REG_THRESHOLD]
        self.offsets = [sext(staging[REG_OFFSET + 4 * p], 8) for p in range(8)]
        self.ref = sum(staging[REG_REF + 4 * n] << (32 * n) for n in range(4))

    def switch_round(self, panel):
        return max(0, self.base + self.offsets[panel])

    def solver_start(self):
        return self.window + self.burst_offset + 64

    def ref_signs(self, k):
        a = -1 if (self.ref >> (2 * k)) & 1 else 1
        b = -1 if (self.ref >> (2 * k + 1)) & 1 else 1
        return a, b

    def pulse_rounds(self):
        return max(max(self.switch_round(p) for p in range(8)), self.solver_start() + 80) + 1


def staging_image(base=0, window=32, burst_offset=0, threshold=0, offsets=None, ref=0):
    image = dict(STAGING_RESET)
    image[REG_BASE_DELAY] = base & 0xFF
    image[REG_MARKER_WINDOW] = window & 0xFF
    image[REG_BURST_OFFSET] = burst_offset & 0xFF
    image[REG_THRESHOLD] = threshold & 0xFFFFFF
    for p, offset in enumerate(offsets or [0] * 8):
        image[REG_OFFSET + 4 * p] = offset & 0xFF
    for n in range(4):
        image[REG_REF + 4 * n] = (ref >> (32 * n)) & MASK32
    return image


def is_mapped(address):
    if address & 3:
        return False
    if address in (REG_ID, REG_STATUS, REG_APPLY, REG_EVENT_COUNT):
        return True
    if address in STAGING_FIELDS:
        return True
    return REG_DELAY <= address < REG_DELAY + 32 or REG_PHASE <= address < REG_COEF + 64


class Timeline:
    """Value changes of one register, each with the cycles in which it lands."""

    def __init__(self, value):
        self.initial = value
        self.changes = []

    def last(self):
        return self.changes[-1][2] if self.changes else self.initial

    def set(self, value, low, high):
        if self.changes and self.changes[-1][:2] == (low, high):
            self.changes.pop()
        if value != self.last():
            self.changes.append((low, high, value))

    def candidates(self, start, end, settled=0):
        base = self.initial
        first = 0
        for index, (low, high, value) in enumerate(self.changes):
            if index < settled or high < start:
                base = value
                first = index + 1
        values = [base]
        for low, high, value in self.changes[first:]:
            if low > end:
                break
            if value not in values:
                values.append(value)
        return values


class Op:
    def __init__(self, cycle, read, address, data=0, strobe=0xF, lead=0, stall=0, seq=False,
                 lost_ok=False, deadline=None, check=True, behind=False):
        self.cycle = cycle
        self.read = read
        self.address = address
        self.data = data & MASK32
        self.strobe = strobe
        self.lead = lead
        self.stall = stall
        self.seq = seq
        self.behind = behind
        self.lost_ok = lost_ok
        self.deadline = deadline
        self.check = check
        self.values = None
        self.mask = MASK32
        self.response = OKAY if is_mapped(address) else SLVERR
        self.lost = False
        self.applied = False
        self.accepted = None
        self.load = None
        self.arrival = None
        self.core_lost = False

    def handshake_start(self):
        """First cycle in which both write handshakes may have completed."""
        if self.accepted is not None:
            return self.accepted
        return self.cycle + 2 * abs(self.lead)


class Transfer:
    """Edges of one operation at the register file port."""

    def __init__(self):
        self.issue = None
        self.address_taken = None
        self.data_taken = None
        self.write = None
        self.load = None
        self.end = None
        self.lost = False


class Port:
    """The register file's AXI4-Lite port and the bench's master, one axi_clk edge at a time.

    The core reset synchronizer's output gates the three ready registers and the read. With
    gated=False it is taken as high throughout, which gives each transfer's timing without the
    core reset.
    """

    def __init__(self, stim, gated=True):
        self.stim = stim
        self.gated = gated
        length = stim.end + 4
        self.core_pin = [0] * length
        self.axi_pin = [0] * length
        self.scan = [0] * length
        level = (0, 0, 0)
        changes = dict(stim.levels)
        for cycle in range(length):
            level = changes.get(cycle, level)
            self.core_pin[cycle], self.axi_pin[cycle], self.scan[cycle] = level
        self.core_before, self.core_after = self.synchronize(self.core_pin, 1)
        self.axi_before, self.axi_after = self.synchronize(self.axi_pin, 2)

    def synchronize(self, pin, step):
        """Synchronizer output before and after each clk edge; its stages move every step cycles."""
        before = [0] * len(pin)
        after = [0] * len(pin)
        stage_1 = stage_2 = 0
        for cycle in range(len(pin)):
            bypass = self.scan[cycle]
            before[cycle] = pin[cycle] if bypass else stage_2
            if cycle % step == 0:
                stage_1, stage_2 = pin[cycle], stage_1
            after[cycle] = pin[cycle] if bypass else stage_2
        return before, after

    def live(self, cycle):
        """A core register updated at this clk edge keeps its value."""
        before, after = self.core_before, self.core_after
        return bool(before[cycle] and after[cycle] and before[cycle + 1])

    def play(self):
        ops = self.stim.ops
        transfers = [Transfer() for _ in ops]
        writes = []
        reads = []
        next_op = 0
        held_up = set()
        state = dict(awready=0, wready=0, bvalid=0, arready=0, rvalid=0,
                     address_full=0, data_full=0, read_full=0)

        for edge in range(0, self.stim.end, 2):
            # master
            if not self.axi_pin[edge]:
                for entry in writes + reads:
                    transfers[entry["index"]].lost = True
                writes, reads = [], []
                valid = dict(aw=None, w=None, bready=0, ar=None, rready=0)
            else:
                while next_op < len(ops) and ops[next_op].cycle <= edge:
                    op = ops[next_op]
                    if op.seq and (writes or reads):
                        break
                    queue = reads if op.read else writes
                    if len(queue) >= (2 if op.behind else 1):
                        if not op.seq:
                            held_up.add(next_op)
                        break
                    entry = dict(index=next_op, aw=False, w=False, ar=False, seen=0, written=False,
                                 loaded=False)
                    lead = op.lead
                    entry["aw_due"] = edge + (-2 * lead if lead < 0 else 0)
                    entry["w_due"] = edge + (2 * lead if lead > 0 else 0)
                    queue.append(entry)
                    transfers[next_op].issue = edge
                    next_op += 1
                address = next((e for e in writes if not e["aw"]), None)
                data = next((e for e in writes if not e["w"]), None)
                read_address = next((e for e in reads if not e["ar"]), None)
                valid = dict(
                    aw=address if address is not None and edge >= address["aw_due"] else None,
                    w=data if data is not None and edge >= data["w_due"] else None,
                    bready=int(bool(writes) and writes[0]["seen"] >= ops[writes[0]["index"]].stall),
                    ar=read_address,
                    rready=int(bool(reads) and reads[0]["seen"] >= ops[reads[0]["index"]].stall))

            # register file
            core = self.core_before[edge] if self.gated else 1
            reset_before = not self.axi_before[edge]
            address_accept = valid["aw"] is not None and state["awready"]
            data_accept = valid["w"] is not None and state["wready"]
            response_accept = state["bvalid"] and valid["bready"]
            read_address_accept = valid["ar"] is not None and state["arready"]
            read_data_accept = state["rvalid"] and valid["rready"]
            write = state["address_full"] and state["data_full"]
            read = state["read_full"] and core
            address_full = address_accept or (state["address_full"] and not write)
            data_full = data_accept or (state["data_full"] and not write)
            read_full = read_address_accept or (state["read_full"] and not read)
            bvalid = write or (state["bvalid"] and not response_accept)
            rvalid = read or (state["rvalid"] and not read_data_accept)
            if not reset_before:
                if write:
                    entry = next((e for e in writes if e["aw"] and e["w"] and not e["written"]), None)
                    if entry is not None:
                        entry["written"] = True
                        transfers[entry["index"]].write = edge
                if read:
                    entry = next((e for e in reads if e["ar"] and not e["loaded"]), None)
                    if entry is not None:
                        entry["loaded"] = True
                        transfers[entry["index"]].load = edge

            # handshakes, as the bench takes them before its next edge
            if valid["bready"] and state["bvalid"] and writes:
                transfers[writes[0]["index"]].end = edge
                writes.pop(0)
            if state["rvalid"] and valid["rready"] and reads:
                transfers[reads[0]["index"]].end = edge
                reads.pop(0)
            if address_accept:
                valid["aw"]["aw"] = True
                transfers[valid["aw"]["index"]].address_taken = edge
            if data_accept:
                valid["w"]["w"] = True
                transfers[valid["w"]["index"]].data_taken = edge
            if read_address_accept:
                valid["ar"]["ar"] = True
            if writes and state["bvalid"] and not valid["bready"]:
                writes[0]["seen"] += 1
            if reads and state["rvalid"] and not valid["rready"]:
                reads[0]["seen"] += 1

            state = dict(awready=core and not address_full and not bvalid,
                         wready=core and not data_full and not bvalid,
                         bvalid=bvalid,
                         arready=core and not read_full and not rvalid,
                         rvalid=rvalid,
                         address_full=address_full, data_full=data_full, read_full=read_full)
            reset_after = not (self.axi_after[edge] and self.axi_before[edge + 1] and self.axi_before[edge + 2])
            if reset_before or reset_after:
                state = {name: 0 for name in state}
        return transfers, held_up


class Beat:
    def __init__(self):
        self.trigger = False
        self.markers = 0
        self.valid = 0xF
        self.data = None


class Stimulus:
    """Pin events, reset levels and AXI operations of one run."""

    def __init__(self, name, seed=1, shift=0, end=0):
        self.name = name
        self.seed = seed
        self.shift = shift
        self.end = end
        self.beats = {}
        self.levels = {0: (0, 0, 0)}
        self.ops = []
        self.check_start = 0

    def beat(self, cycle):
        if cycle not in self.beats:
            self.beats[cycle] = Beat()
        return self.beats[cycle]

    def lanes(self, cycle):
        beat = self.beats.get(cycle)
        if beat is not None and beat.data is not None:
            return beat.data
        return [noise(cycle, lane, self.seed, self.shift) for lane in range(4)]

    def set_lane(self, cycle, lane, value):
        beat = self.beat(cycle)
        if beat.data is None:
            beat.data = [noise(cycle, l, self.seed, self.shift) for l in range(4)]
        beat.data[lane] = (sext(value[0], 16), sext(value[1], 16))

    def level_at(self, cycle):
        level = (0, 0, 0)
        for change in sorted(self.levels):
            if change > cycle:
                break
            level = self.levels[change]
        return level


class Core:
    """Core side: ingress, markers, correlator, solver, switches and beam."""

    def __init__(self, run):
        self.run = run
        self.clear()

    def clear(self):
        self.started = False
        self.t0 = None
        self.cfg = Config()
        self.delay = [0] * 8
        self.accepted = [False] * 8
        self.buffer_delay = [0] * 8
        self.range = [False] * 8
        self.live = [False] * 8
        self.sum_i = [0] * 16
        self.sum_q = [0] * 16
        self.pending = [(COEF_LIMIT, 0)] * 16
        self.active = [(COEF_LIMIT, 0)] * 16
        self.phase = [0] * 16
        self.magnitude = [0] * 16
        self.buffer = [[] for _ in range(16)]
        self.pulse_start = None
        self.solver = None
        self.missing_flags = 0
        self.count_missing = 0
        self.count_misaligned = 0
        self.count_aborted = 0
        self.beam_on = False
        self.running = False

    # register images

    def event_count(self):
        return self.count_missing | (self.count_misaligned << 16) | (self.count_aborted << 24)

    def delay_word(self, panel):
        return self.delay[panel] | (self.buffer_delay[panel] << 8) | (int(self.range[panel]) << 16)

    def coef_word(self, channel):
        cos, sin = self.active[channel]
        return (cos & 0xFFF) | ((sin & 0xFFF) << 16)

    def status_core(self):
        value = self.missing_flags << 8
        if self.running:
            value |= ST_RUNNING
        if self.solver is not None:
            value |= ST_SOLVING
        return value

    # pins

    def beat(self, cycle, beat, lanes):
        trigger = beat.trigger if beat else False
        markers = beat.markers if beat else 0
        valid = beat.valid if beat else 0xF
        if not self.started:
            if not trigger or not self.run.trigger_gate(cycle):
                return
            self.started = True
            self.running = True
            self.t0 = cycle
        offset = cycle - self.t0
        slot = offset % 4
        rnd = offset // 4

        if trigger:
            if slot == 0:
                self.new_pulse(cycle, rnd)
            else:
                self.count_misaligned = min(self.count_misaligned + 1, 255)
                self.run.note_event_count(cycle)
        if slot == 0:
            self.round_events(cycle, rnd)

        pulse_round = rnd - self.pulse_start
        window = self.cfg.window
        for panel in (2 * slot, 2 * slot + 1):
            if markers >> panel & 1 and pulse_round < window and not self.accepted[panel]:
                self.accepted[panel] = True
                self.delay[panel] = pulse_round
                self.run.note_delay(cycle, panel)

        missing = 0
        for lane in range(4):
            channel = 4 * slot + lane
            if valid >> lane & 1:
                x_i, x_q = lanes[lane]
            else:
                x_i, x_q = 0, 0
                missing += 1
            self.buffer[channel].append((x_i, x_q))
            panel = channel // 2
            if not self.accepted[panel] or self.solver_started():
                continue
            k = pulse_round - self.delay[panel] - self.cfg.burst_offset
            if 0 <= k < 64:
                a, b = self.cfg.ref_signs(k)
                self.sum_i[channel] += a * x_i + b * x_q
                self.sum_q[channel] += a * x_q - b * x_i
        if missing:
            self.count_missing = min(self.count_missing + missing, 65535)
            self.run.note_event_count(cycle)

        if slot == 3 and self.beam_on:
            self.emit_beam(rnd)

    def solver_started(self):
        return self.pulse_start is not None and self.solver is not None

    def new_pulse(self, cycle, rnd):
        if self.pulse_start is not None:
            old_round = rnd - self.pulse_start
            start = self.cfg.solver_start()
            if old_round == start or (self.solver is not None and (old_round - start) % 5 == 0):
                raise Ambiguous(f"trigger at cycle {cycle} meets a solver step boundary")
            if self.solver is not None:
                self.count_aborted = min(self.count_aborted + 1, 255)
                self.run.note_event_count(cycle)
        self.solver = None
        self.run.take_apply(cycle, self)
        self.pulse_start = rnd
        self.accepted = [False] * 8
        self.sum_i = [0] * 16
        self.sum_q = [0] * 16
        self.missing_flags = 0
        self.run.note_status(cycle, cycle - 2, cycle + LATE)

    def round_events(self, cycle, rnd):
        pulse_round = rnd - self.pulse_start
        cfg = self.cfg
        start = cfg.solver_start()

        if self.solver is not None:
            channel = (pulse_round - start - 5) // 5
            if pulse_round >= start + 5 and (pulse_round - start) % 5 == 0 and channel < 16:
                self.solve(cycle, channel)
                if channel == 15:
                    self.solver = None
                    self.run.note_status(cycle, cycle - LATE, cycle + LATE)

        if pulse_round == cfg.window:
            flags = 0
            for panel in range(8):
                if not self.accepted[panel]:
                    flags |= 1 << panel
            self.missing_flags = flags
            self.run.note_status(cycle, cycle - EARLY, cycle + LATE)

        if pulse_round == start:
            self.solver = (list(self.sum_i), list(self.sum_q))
            self.run.note_status(cycle, cycle - EARLY, cycle + LATE)

        for panel in range(8):
            if cfg.switch_round(panel) == pulse_round:
                self.switch(cycle, panel, pulse_round)

    def solve(self, cycle, channel):
        sums_i, sums_q = self.solver
        phase, magnitude, cos, sin = cordic(sums_i[channel], sums_q[channel])
        self.phase[channel] = phase
        self.magnitude[channel] = magnitude
        if magnitude >= self.cfg.threshold and magnitude != 0:
            self.pending[channel] = (cos, sin)
        self.run.note_solver(cycle - 20 - EARLY, cycle + LATE, channel)

    def switch(self, cycle, panel, pulse_round):
        raw = pulse_round - self.delay[panel]
        self.buffer_delay[panel] = clamp(raw, 0, 255)
        self.range[panel] = raw != self.buffer_delay[panel]
        self.live[panel] = True
        for channel in (2 * panel, 2 * panel + 1):
            self.active[channel] = self.pending[channel]
        self.beam_on = True
        self.run.note_switch(cycle, panel)

    def emit_beam(self, rnd):
        samples = []
        coefs = []
        for channel in range(16):
            panel = channel // 2
            if self.live[panel]:
                samples.append(self.buffer[channel][rnd - self.buffer_delay[panel]])
            else:
                samples.append(None)
            coefs.append(self.active[channel])
        values = beam_round(samples, coefs)
        self.run.add_beam(self.t0 + 4 * rnd + 14, self.t0 + 4 * rnd, values)


class Run:
    """One pass of a stimulus through the model, with one resolution of its free choices."""

    def __init__(self, stim, forks=None):
        self.stim = stim
        self.forks = forks or {}
        self.fork_log = []
        self.staging = dict(STAGING_RESET)
        self.pending = False
        self.taken = False
        self.cancelled = False
        self.core = Core(self)
        self.timelines = {address: Timeline(CORE_RESET[address]) for address in CORE_REGISTERS}
        self.beams = {}
        self.in_flight = []
        self.core_reset_low = True
        self.axi_reset_low = True
        self.release = None
        self.last_take = -1 << 30
        self.cycle = 0
        self.port = None
        self.settled = []

    def fork(self, what):
        index = len(self.fork_log)
        self.fork_log.append(what)
        return self.forks.get(index, 0)

    # timelines

    def status(self):
        value = self.core.status_core()
        if self.pending:
            value |= ST_PENDING
        if self.taken:
            value |= ST_TAKEN
        if self.cancelled:
            value |= ST_CANCELLED
        return value

    def note_status(self, cycle, low, high):
        self.timelines[REG_STATUS].set(self.status(), low, high)

    def note_event_count(self, cycle):
        self.timelines[REG_EVENT_COUNT].set(self.core.event_count(), cycle - 2, cycle + LATE)

    def note_delay(self, cycle, panel):
        self.timelines[REG_DELAY + 4 * panel].set(self.core.delay_word(panel), cycle - 2, cycle + LATE)

    def note_solver(self, low, high, channel):
        self.timelines[REG_PHASE + 4 * channel].set(self.core.phase[channel], low, high)
        self.timelines[REG_MAGNITUDE + 4 * channel].set(self.core.magnitude[channel], low, high)

    def note_switch(self, cycle, panel):
        low, high = cycle - EARLY, cycle + LATE
        self.timelines[REG_DELAY + 4 * panel].set(self.core.delay_word(panel), low, high)
        for channel in (2 * panel, 2 * panel + 1):
            self.timelines[REG_COEF + 4 * channel].set(self.core.coef_word(channel), low, high)

    def add_beam(self, out_cycle, in_cycle, values):
        self.beams[out_cycle] = [in_cycle, values, False]

    # apply and triggers

    def trigger_gate(self, cycle):
        if self.release is not None and cycle < self.release + RELEASE_UNSURE:
            return self.fork(("release trigger", cycle)) == 0
        return True

    def take_apply(self, cycle, core):
        for op in list(self.in_flight):
            staging = op.address in STAGING_FIELDS or op.address == REG_APPLY
            if staging and op.handshake_start() <= cycle < op.deadline + 4:
                if self.fork(("write meets trigger", op.cycle, cycle)) == 1:
                    self.apply_write(op, cycle)
        if self.pending:
            core.cfg = Config(self.staging)
            self.pending = False
            self.taken = True
            self.last_take = cycle

    def apply_write(self, op, cycle):
        if op.applied:
            return
        op.applied = True
        self.in_flight.remove(op)
        low, high = op.cycle, op.deadline + WRITE_LATE
        if op.accepted is not None:
            low = op.arrival or op.accepted
        address = op.address
        if address in STAGING_FIELDS:
            mask = 0
            for byte in range(4):
                if op.strobe >> byte & 1:
                    mask |= 0xFF << (8 * byte)
            mask &= STAGING_FIELDS[address]
            self.staging[address] = (self.staging[address] & ~mask) | (op.data & mask)
            if op.core_lost:
                return
            if self.pending:
                self.pending = False
                self.cancelled = True
                self.timelines[REG_STATUS].set(self.status(), low, high)
        elif op.core_lost:
            return
        elif address == REG_APPLY:
            if op.strobe & 1 and op.data & 1:
                self.pending = True
                self.taken = False
                self.cancelled = False
                self.timelines[REG_STATUS].set(self.status(), low, high)
        elif address == REG_EVENT_COUNT:
            core = self.core
            core.count_missing = core.count_misaligned = core.count_aborted = 0
            self.timelines[REG_EVENT_COUNT].set(core.event_count(), low, high)

    # resets

    def core_reset(self, cycle, bypass=False):
        first_dead = max(cycle - 2, 0)
        while self.port.live(first_dead):
            first_dead += 1
        for op in list(self.in_flight):
            if op.arrival is not None and op.arrival < first_dead:
                self.apply_write(op, cycle)
        first, last = (BYPASS_CUT_FIRST, BYPASS_CUT_LAST) if bypass else (RESET_CUT_FIRST, RESET_CUT_LAST)
        for out_cycle in list(self.beams):
            if out_cycle >= cycle + first:
                if out_cycle <= cycle + last:
                    self.beams[out_cycle][2] = True
                else:
                    del self.beams[out_cycle]
        self.core.clear()
        self.pending = self.taken = self.cancelled = False
        for address, timeline in self.timelines.items():
            timeline.set(CORE_RESET[address], cycle, cycle + RESET_LATE)
        self.settled.append((cycle, {address: len(timeline.changes) for address, timeline in self.timelines.items()}))

    def axi_reset(self, cycle):
        for op in list(self.in_flight):
            if not op.lost_ok:
                raise Ambiguous(f"write at {op.cycle} in flight at register file reset {cycle}")
            op.lost = True
            op.applied = True
            self.in_flight.remove(op)
        self.staging = dict(STAGING_RESET)
        if self.pending:
            self.pending = False
            self.cancelled = True
            self.timelines[REG_STATUS].set(self.status(), cycle, cycle + AXI_RESET_LATE)

    # operations

    def issue(self, op, index, ops):
        if self.axi_reset_low:
            raise Ambiguous(f"operation at {op.cycle} issued during register file reset")
        if op.seq:
            for earlier in list(self.in_flight):
                self.apply_write(earlier, self.cycle)
        if op.read:
            self.issue_read(op, index, ops)
        else:
            self.in_flight.append(op)

    def issue_read(self, op, index, ops):
        address = op.address
        if not is_mapped(address):
            op.values = [0]
        elif address == REG_ID:
            op.values = [ID_VALUE]
        elif address == REG_APPLY:
            op.values = [0]
        elif address in STAGING_FIELDS:
            if op.load is not None and self.cycle < op.load:
                self.waiting.setdefault(op.load, []).append((op, index, ops))
                return
            for earlier in self.in_flight:
                if earlier.address == address and earlier.cycle != op.cycle:
                    raise Ambiguous(f"read at {op.cycle} meets a write in flight to {address:#x}")
            op.values = [self.staging[address]]
        else:
            op.values = None

    def resolve_core_reads(self):
        for op in self.stim.ops:
            if op.read and op.values is None and not op.lost:
                timeline = self.timelines[op.address]
                if op.load is None:
                    op.values = timeline.candidates(op.cycle, op.deadline)
                else:
                    settled = 0
                    for cycle, counts in self.settled:
                        if cycle < op.load:
                            settled = min(counts[op.address], len(timeline.changes))
                    op.values = timeline.candidates(op.load, op.load, settled)
                if len(op.values) > 2:
                    mask = MASK32
                    for value in op.values[1:]:
                        mask &= ~(value ^ op.values[0])
                    op.mask = mask
                    op.values = op.values[:1]

    # main loop

    def port_timing(self):
        """Edges of every transfer at the port, and how long the core reset holds each.

        A transfer that the core reset holds gets that time on top of its bound, and one axi_clk
        cycle more because the synchronizer may take a third edge. A read that the reset holds is
        judged at the edge where the read data register loads. A write's strobes reach the core at
        the two clk edges after the write, and are lost if the core is in reset at both.
        """
        stim = self.stim
        self.port = Port(stim)
        held, held_up = self.port.play()
        free, _ = Port(stim, gated=False).play()
        if held_up:
            first = stim.ops[min(held_up)]
            raise Ambiguous(f"{stim.name}: operation at {first.cycle} is held up by the one before")
        for op, timing, plain in zip(stim.ops, held, free):
            if timing.lost or plain.lost:
                continue
            if timing.end is None or plain.end is None:
                raise Ambiguous(f"{stim.name}: operation at {op.cycle} has no response")
            hold = (timing.end - timing.issue) - (plain.end - plain.issue)
            if hold > 0:
                op.deadline += hold + 2
            if op.read and timing.load - timing.issue > plain.load - plain.issue:
                op.load = timing.load
            if not op.read:
                if hold > 0:
                    op.accepted = max(timing.address_taken, timing.data_taken)
                edges = [timing.write + 1, timing.write + 2]
                arrived = [edge for edge in edges if self.port.live(edge)]
                op.arrival = arrived[0] if arrived else None
                op.core_lost = not arrived
            if timing.end > timing.issue + op.deadline - op.cycle:
                raise Ambiguous(f"{stim.name}: operation at {op.cycle} ends after its bound")

    def play(self):
        stim = self.stim
        self.port_timing()
        self.waiting = {}
        ops = sorted(enumerate(stim.ops), key=lambda item: (item[1].cycle, item[0]))
        by_cycle = {}
        for index, op in ops:
            by_cycle.setdefault(op.cycle, []).append((index, op))
        deadlines = {}
        for op in stim.ops:
            if not op.read:
                deadlines.setdefault(op.deadline + 4, []).append(op)
        levels = sorted(stim.levels.items())
        level_index = 0
        core_level, axi_level = 0, 0

        for cycle in range(stim.end):
            self.cycle = cycle
            while level_index < len(levels) and levels[level_index][0] == cycle:
                new_core, new_axi, scan = levels[level_index][1]
                level_index += 1
                axi_fall = new_axi == 0 and (axi_level == 1 or cycle == 0)
                core_fall = new_core == 0 and (core_level == 1 or cycle == 0)
                was_pending = self.pending or cycle - self.last_take <= TAKE_SETTLE
                if axi_fall:
                    self.axi_reset(cycle)
                if core_fall:
                    self.core_reset(cycle, scan == 1)
                    if axi_fall and was_pending and self.fork(("both resets cancel", cycle)) == 1:
                        self.cancelled = True
                        self.timelines[REG_STATUS].set(self.status(), cycle, cycle + AXI_RESET_LATE)
                if new_core == 1 and core_level == 0:
                    self.release = cycle
                core_level, axi_level = new_core, new_axi
            self.core_reset_low = core_level == 0
            self.axi_reset_low = axi_level == 0

            for index, op in by_cycle.get(cycle, []):
                self.issue(op, index, stim.ops)
            for op, index, ops_list in self.waiting.pop(cycle, []):
                self.issue_read(op, index, ops_list)
            for op in deadlines.get(cycle, []):
                if not op.applied:
                    self.apply_write(op, cycle)

            if not self.core_reset_low:
                beat = stim.beats.get(cycle)
                self.core.beat(cycle, beat, stim.lanes(cycle))

        self.resolve_core_reads()
        for out_cycle in [c for c in self.beams if c >= stim.end]:
            del self.beams[out_cycle]
        return self
