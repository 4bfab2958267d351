import math

# edge times in ps
CLK_PERIOD_PS = 935
CLK_FIRST_EDGE_PS = 935
CLK_INPUT_LEAD_PS = 700
RING_PERIOD_PS = 4000
RING_FIRST_EDGE_PS = 2003

LEGAL_LANES = (1, 2, 4)
SMOOTH_TAPS = 11
LATENCY = 29
CAUSAL_CORDIC_STAGES = 6
SMOOTH_SHIFT = 8
PHASE_STEPS = 1024
ANGLE_BITS = 14

# register map
ADDR_WEIGHT0 = 0x00
ADDR_WINDOW = 0x0B
ADDR_SLICE_LEVEL = 0x0C
ADDR_COMMIT = 0x0D
ADDR_STATUS = 0x0E
ADDR_CAUSAL_PHASE = 0x10
ADDR_SMOOTH_PHASE = 0x12

STATUS_BUSY = 0x01
STATUS_DROPPED = 0x02
STATUS_COMPUTE_RESET = 0x04
STATUS_ACTIVE_DEFAULT = 0x08
STATUS_SHADOW_DEFAULT = 0x10

OP_DONE = 0
OP_WRITE = 1
OP_READ = 2
OP_BROADCAST = 3

RESET_REGISTERS = tuple(64 - 4 * k for k in range(11)) + (16, 128)

# commit states on the ring side
COMMIT_IDLE = 0
COMMIT_REQUEST = 1
COMMIT_ACK_LOW = 2
COMMIT_SNAPSHOT = 3


def clk_edge_time(k):
    return CLK_PERIOD_PS * k + CLK_FIRST_EDGE_PS


def ring_edge_time(j):
    return RING_PERIOD_PS * j + RING_FIRST_EDGE_PS


def ring_edge_count(clk_edges):
    if clk_edges <= 0:
        return 0
    last = clk_edge_time(clk_edges - 1)
    if last < RING_FIRST_EDGE_PS:
        return 0
    return (last - RING_FIRST_EDGE_PS) // RING_PERIOD_PS + 1


def round_half_away(x):
    if x >= 0:
        return math.floor(x + 0.5)
    return -math.floor(-x + 0.5)


CORDIC_ANGLES = tuple(
    round_half_away(2 ** ANGLE_BITS * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(10)
)
CORDIC_STEPS = tuple(enumerate(CORDIC_ANGLES))

QUARTER_WAVE = tuple(round_half_away(256 * math.sin(2 * math.pi * i / PHASE_STEPS)) for i in range(257))


def quarter_wave_table():
    return list(QUARTER_WAVE)


def cos_sin(phase):
    quadrant = (phase >> 8) & 3
    i = phase & 255
    s = QUARTER_WAVE
    if quadrant == 0:
        return s[256 - i], s[i]
    if quadrant == 1:
        return -s[i], s[256 - i]
    if quadrant == 2:
        return -s[256 - i], -s[i]
    return s[i], -s[256 - i]


COS_SIN = tuple(cos_sin(p) for p in range(PHASE_STEPS))


def rnd8(v):
    if v >= 0:
        return (v + 128) >> 8
    return -((-v + 128) >> 8)


def sat10(v):
    if v > 511:
        return 511
    if v < -512:
        return -512
    return v


def derotate(ri, rq, cos, sin):
    return sat10(rnd8(ri * cos + rq * sin)), sat10(rnd8(rq * cos - ri * sin))


def decide(y, threshold):
    if y >= 0:
        return 3 if y >= threshold else 1
    return -1 if y >= -threshold else -3


def effective_window(window):
    window &= 0x1F
    if window < 1:
        return 1
    if window > 16:
        return 16
    return window


def cordic_phase(x_in, y_in):
    if x_in == 0 and y_in == 0:
        return 0
    ax = -x_in if x_in < 0 else x_in
    ay = -y_in if y_in < 0 else y_in
    if ay > ax:
        x, y = ay, ax
    else:
        x, y = ax, ay
    z = 0
    for i, angle in CORDIC_STEPS:
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle

    # unfold
    if ay > ax:
        z = 4096 - z
    if x_in < 0:
        z = 8192 - z
    if y_in < 0:
        z = -z
    return (((z & 16383) + 8) >> 4) & 1023


def pack_samples(samples):
    word = 0
    for k, (i, q) in enumerate(samples):
        word |= ((i & 0x3FF) | ((q & 0x3FF) << 10)) << (20 * k)
    return word


def _signed10(v):
    return v - 1024 if v & 0x200 else v


def unpack_samples(word, lanes=2):
    samples = []
    for k in range(2 * lanes):
        lane = word >> (20 * k)
        samples.append((_signed10(lane & 0x3FF), _signed10((lane >> 10) & 0x3FF)))
    return samples


def ring_packet(op, hop, address, data=0):
    header = ((op & 3) << 6) | (hop & 63)
    return [(1, 1, 1, header), (1, 1, 0, address & 0xFF), (1, 1, 0, data & 0xFF)]


IDLE_RING_LINE = (1, 0, 0, 0)


def scan_mode_of(clk_line):
    return clk_line[4] if len(clk_line) > 4 else 0


# rst_n and scan_mode on the ports at time_ps, before the first line as the testbench starts
def clk_ports(clk_lines, time_ps):
    k = (time_ps - CLK_FIRST_EDGE_PS + CLK_INPUT_LEAD_PS) // CLK_PERIOD_PS
    if k < 0:
        return 0, 0
    line = clk_lines[min(k, len(clk_lines) - 1)]
    return line[0], scan_mode_of(line)


class CprModel:
    def __init__(self, lanes=2):
        if lanes not in LEGAL_LANES:
            raise ValueError(f"LANES must be one of {LEGAL_LANES}, not {lanes}")
        self.lanes = lanes
        self.trace = []
        self.ring_trace = []

    def run(self, clk_lines, ring_lines):
        """Simulate both domains from power-up.

        clk_lines[k] is (rst_n, eq_valid, eq_frame, samples) or the same with
        scan_mode appended, and ring_lines[j] is (ring_rst_n, valid, sop,
        data). A ring edge sees rst_n and scan_mode of the clk line in force
        at its time. Returns (clk_out, ring_out), one entry per edge, each
        None while unknown or else (dm_valid, dm_frame, samples) and (valid,
        sop, data). Output sample lists are shared between edges on which
        dm_* holds.
        """
        lanes2 = 2 * self.lanes
        zeros = [(0, 0)] * lanes2
        n_clk = len(clk_lines)
        n_ring = ring_edge_count(n_clk)
        n_ring_lines = len(ring_lines)
        self.trace = trace = []
        self.ring_trace = []
        self._ring_power_up()
        clk_out = []
        ring_out = []
        cos_sin_table = COS_SIN

        # clk domain state
        rs1 = rs2 = None
        known = False
        last_rst = -1
        last_restart = -(1 << 30)
        cap = [False] * 64
        frame = [0] * 64
        data = [zeros] * 64
        est = [(256, 0)] * 64
        corr_i = [0] * 64
        corr_q = [0] * 64
        smooth = [0] * 64
        sum_i = sum_q = 0
        inside_count = 0
        pending = [None] * 8
        phase = 0
        phase_loaded = False
        table = (256, 0)
        estimate = (256, 0)
        smooth_phase = 0
        out = (0, 0, zeros)
        active = RESET_REGISTERS
        active_default = 1
        restart = False
        cack = sack = None
        creq1 = creq2 = None
        sreq1 = sreq2 = None
        snapshot = (0, 0, 1)
        snapshot_known = False

        j = 0
        next_ring = RING_FIRST_EDGE_PS
        for k in range(n_clk):
            time = CLK_PERIOD_PS * k + CLK_FIRST_EDGE_PS

            # ring edges before this clk edge
            while j < n_ring and next_ring < time:
                line = ring_lines[j] if j < n_ring_lines else IDLE_RING_LINE
                port_rst_n, port_scan = clk_ports(clk_lines, next_ring)
                if port_scan:
                    crst = int(port_rst_n == 0)
                else:
                    crst = None if rs2 is None else int(rs2 == 0)
                ring_out.append(self._ring_edge(line, cack, sack, crst, snapshot, snapshot_known, port_scan))
                j += 1
                next_ring += RING_PERIOD_PS

            rst_n, eq_valid, eq_frame, samples = clk_lines[k][:4]
            if scan_mode_of(clk_lines[k]):
                rst = rst_n == 0
            else:
                rst = None if rs2 is None else rs2 == 0
            rs2 = rs1
            rs1 = rst_n
            creq_sync = creq2
            sreq_sync = sreq2
            creq2 = creq1
            creq1 = self.ring_request
            sreq2 = sreq1
            sreq1 = self.status_request
            m = k & 63

            if rst is not False:
                last_rst = k
                cap[m] = False
                sum_i = sum_q = 0
                inside_count = 0
                pending = [None] * 8
                phase = 0
                phase_loaded = False
                table = (256, 0)
                smooth_phase = 0
                out = (0, 0, zeros)
                active = RESET_REGISTERS
                active_default = 1
                restart = False
                if rst:
                    known = True
                    cack = sack = 0
                else:
                    known = False
                    cack = sack = None
                    snapshot_known = False
                clk_out.append(out if known else None)
                trace.append({
                    "rst": rst, "known": known, "causal_phase": 0, "smooth_phase": 0,
                    "out_phase": None, "S": (0, 0), "A": False, "window": None,
                    "config": active, "active_default": 1, "load": False,
                    "restart": False, "s_load": True, "phase_load": False,
                    "est": estimate, "table": table, "c": None, "busy": self.ring_busy,
                })
                continue

            phase_before = phase
            smooth_before = smooth_phase
            default_before = active_default
            known_before = known

            # input register and tentative estimate
            if eq_valid:
                cap[m] = True
                data[m] = samples
                frame[m] = 1 if eq_frame else 0
                est[m] = estimate = table
            else:
                cap[m] = False

            # derotate, slice and correlate block k-2
            b = k - 2
            mb = b & 63
            if cap[mb] and b > last_rst:
                cos, sin = est[mb]
                threshold = 2 * active[ADDR_SLICE_LEVEL]
                ci = cq = 0
                for ri, rq in data[mb]:
                    yi, yq = derotate(ri, rq, cos, sin)
                    di = decide(yi, threshold)
                    dq = decide(yq, threshold)
                    ci += ri * di + rq * dq
                    cq += rq * di - ri * dq
                corr_i[mb] = ci
                corr_q[mb] = cq
            else:
                corr_i[mb] = 0
                corr_q[mb] = 0

            # history entry 0 and running sum
            window = effective_window(active[ADDR_WINDOW])
            e = k - 4
            me = e & 63
            enter = cap[me] and e > last_rst
            restart_now = restart
            if restart:
                restart = False
                last_restart = k
                s_load = True
                if enter:
                    sum_i = corr_i[me]
                    sum_q = corr_q[me]
                    inside_count = 1
                else:
                    sum_i = sum_q = 0
                    inside_count = 0
            else:
                leave_block = e - window
                ml = leave_block & 63
                leave = cap[ml] and leave_block > last_rst and leave_block + 4 >= last_restart
                s_load = enter or leave
                if enter:
                    sum_i += corr_i[me]
                    sum_q += corr_q[me]
                    inside_count += 1
                if leave:
                    sum_i -= corr_i[ml]
                    sum_q -= corr_q[ml]
                    inside_count -= 1

            # causal cordic, phase and table
            if phase_loaded:
                table = cos_sin_table[phase]
            result = pending[(k - CAUSAL_CORDIC_STAGES) & 7]
            phase_loaded = result is not None
            if phase_loaded:
                phase = result
            if s_load and inside_count:
                pending[k & 7] = cordic_phase(sum_i, sum_q)
            else:
                pending[k & 7] = None

            # smoothing filter of block k-16
            b = k - 16
            mb = b & 63
            if cap[mb] and b > last_rst:
                fi = active[0] * corr_i[mb]
                fq = active[0] * corr_q[mb]
                for n in range(1, SMOOTH_TAPS):
                    older = b - n
                    mo = older & 63
                    mn = (b + n) & 63
                    weight = active[n]
                    if older > last_rst:
                        fi += weight * (corr_i[mo] + corr_i[mn])
                        fq += weight * (corr_q[mo] + corr_q[mn])
                    else:
                        fi += weight * corr_i[mn]
                        fq += weight * corr_q[mn]
                smooth[mb] = cordic_phase(fi >> SMOOTH_SHIFT, fq >> SMOOTH_SHIFT)

            # smoothed phase register
            b = k - 24
            mb = b & 63
            if cap[mb] and b > last_rst:
                smooth_phase = smooth[mb]

            # final derotation and output register
            b = k - LATENCY
            mb = b & 63
            out_phase = None
            if cap[mb] and b > last_rst:
                out_phase = smooth[mb]
                cos, sin = cos_sin_table[out_phase]
                out = (1, frame[mb], [derotate(ri, rq, cos, sin) for ri, rq in data[mb]])
            elif out[0]:
                out = (0, out[1], out[2])

            # commit load
            # None marks a handshake value that is unknown because the other
            # domain has not been reset yet. Anything it can reach is unknown too.
            load = False
            if creq_sync == 1:
                if cack == 0:
                    load = True
                elif cack is None:
                    load = None
                cack = 1
            elif creq_sync == 0:
                cack = 0
            else:
                if cack != 1:
                    load = None
                cack = None
            if load:
                if self.shadow_known:
                    active = tuple(self.shadow)
                else:
                    known = False
                active_default = 0
                restart = True
            elif load is None:
                known = False

            # status snapshot
            if sreq_sync == 1:
                if sack == 0:
                    snapshot = (phase_before, smooth_before, default_before)
                    snapshot_known = known_before
                elif sack is None:
                    snapshot_known = False
                sack = 1
            elif sreq_sync == 0:
                sack = 0
            else:
                if sack != 1:
                    snapshot_known = False
                sack = None

            clk_out.append(out if known else None)
            trace.append({
                "rst": False, "known": known, "causal_phase": phase,
                "smooth_phase": smooth_phase, "out_phase": out_phase,
                "S": (sum_i, sum_q), "A": inside_count > 0, "window": window,
                "config": active, "active_default": active_default, "load": load,
                "restart": restart_now, "s_load": s_load, "phase_load": phase_loaded,
                "est": estimate, "table": table,
                "c": (corr_i[me], corr_q[me]) if enter else None,
                "busy": self.ring_busy,
            })

        return clk_out, ring_out

    def _ring_power_up(self):
        self.ring_known = False
        self.rrs1 = None
        self.rrs2 = None
        self.ring_reset_edges = 0
        self.cack1 = self.cack2 = None
        self.sack1 = self.sack2 = None
        self.crst1 = self.crst2 = None
        self.compute_reset = None
        self.out = None
        self.packet_state = 0
        self.packet_op = 0
        self.packet_execute = False
        self.packet_address = 0
        self.shadow = list(RESET_REGISTERS)
        self.shadow_known = False
        self.commit_state = None
        self.dropped = None
        self.shadow_default = None
        self.status_request = None
        self.fresh = None
        self.mirror = (0, 0, 0)
        self.mirror_known = False
        self.hold = (0, 0)
        self.hold_known = False
        self.ring_request = None
        self.ring_busy = None

    def _ring_read(self, address):
        if address <= ADDR_SLICE_LEVEL:
            return self.shadow[address] if self.shadow_known else None
        if address == ADDR_STATUS:
            state = self.commit_state
            if state is None or self.dropped is None or self.compute_reset is None:
                return None
            if self.shadow_default is None or not self.mirror_known:
                return None
            value = STATUS_BUSY if state != COMMIT_IDLE else 0
            value |= STATUS_DROPPED if self.dropped else 0
            value |= STATUS_COMPUTE_RESET if self.compute_reset else 0
            value |= STATUS_ACTIVE_DEFAULT if self.mirror[2] else 0
            value |= STATUS_SHADOW_DEFAULT if self.shadow_default else 0
            return value
        if address == ADDR_CAUSAL_PHASE:
            self.hold = (self.mirror[0], self.mirror[1])
            self.hold_known = self.mirror_known
            return self.hold[0] & 0xFF if self.hold_known else None
        if ADDR_CAUSAL_PHASE < address <= ADDR_SMOOTH_PHASE + 1:
            if not self.hold_known:
                return None
            if address == ADDR_CAUSAL_PHASE + 1:
                return self.hold[0] >> 8
            if address == ADDR_SMOOTH_PHASE:
                return self.hold[1] & 0xFF
            return self.hold[1] >> 8
        return 0

    def _ring_write(self, address, value, busy):
        if address > ADDR_COMMIT:
            return False
        if busy is None:
            self.shadow_known = False
            self.dropped = None
            return None
        if busy:
            self.dropped = 1
            return False
        if address == ADDR_WINDOW:
            self.shadow[address] = value & 0x1F
        elif address < ADDR_COMMIT:
            self.shadow[address] = value
        return address == ADDR_COMMIT and bool(value & 1)

    def _ring_edge(self, line, cack, sack, crst, snapshot, snapshot_known, scan_mode=0):
        rst_n, valid, sop, byte = line

        # synchronisers
        if scan_mode:
            rst = rst_n == 0
        else:
            rst = None if self.rrs2 is None else self.rrs2 == 0
        self.rrs2 = self.rrs1
        self.rrs1 = rst_n
        cack_sync = self.cack2
        sack_sync = self.sack2
        self.compute_reset = self.crst2
        self.cack2, self.cack1 = self.cack1, cack
        self.sack2, self.sack1 = self.sack1, sack
        self.crst2, self.crst1 = self.crst1, crst

        if rst is None:
            self.ring_known = False
            self._ring_record(None)
            return None

        if rst:
            self.ring_reset_edges += 1
            self.ring_known = True
            self.out = (0, 0, 0)
            self.packet_state = 0
            self.commit_state = COMMIT_IDLE
            self.dropped = 0
            self.shadow_default = 1
            self.status_request = 0
            self.fresh = False
            self.mirror = (0, 0, 0)
            self.mirror_known = True
            self.hold = (0, 0)
            self.hold_known = True

            # shadows wait two more edges so that the request has fallen first
            if self.ring_reset_edges >= 3:
                self.shadow = list(RESET_REGISTERS)
                self.shadow_known = True
            self.ring_request = 0
            self.ring_busy = False
            self._ring_record(True)
            return self.out
        self.ring_reset_edges = 0
        if not self.ring_known:
            self._ring_record(False)
            return None

        # beat
        state = self.commit_state
        busy = None if state is None else state != COMMIT_IDLE
        start = False
        if valid:
            out_byte = byte
            if sop:
                op = byte >> 6
                hop = byte & 63
                execute = op == OP_BROADCAST
                if op == OP_WRITE or op == OP_READ:
                    if hop == 0:
                        execute = True
                        out_byte = 0
                    else:
                        out_byte = (op << 6) | (hop - 1)
                self.packet_state = 1
                self.packet_op = op
                self.packet_execute = execute
            elif self.packet_state == 1:
                self.packet_address = byte
                self.packet_state = 2
            elif self.packet_state == 2:
                self.packet_state = 0
                if self.packet_execute:
                    if self.packet_op == OP_READ:
                        out_byte = self._ring_read(self.packet_address)
                    else:
                        start = self._ring_write(self.packet_address, byte, busy)
            self.out = (1, sop, out_byte)
        elif self.out[0]:
            self.out = (0, self.out[1], self.out[2])

        # status mirror
        arrival = False
        request = self.status_request
        fresh = self.fresh
        raised_fresh = None if state is None else state == COMMIT_SNAPSHOT
        if request == 1:
            if sack_sync == 1:
                self.mirror = snapshot
                self.mirror_known = snapshot_known
                self.status_request = 0
                self.fresh = False
                arrival = True
            elif sack_sync is None:
                self.mirror_known = False
                self.status_request = None
                self.fresh = None
                arrival = None
        elif sack_sync == 0:
            self.status_request = 1
            if request == 0:
                self.fresh = raised_fresh
            elif fresh != raised_fresh:
                self.fresh = None
        elif request == 0:
            if sack_sync is None:
                self.status_request = None
                if fresh != raised_fresh:
                    self.fresh = None
        else:
            # the request may or may not have been answered
            self.mirror_known = False
            self.status_request = 0 if sack_sync == 1 else None
            if fresh is not False:
                self.fresh = None
            arrival = None

        # commit state
        if state == COMMIT_IDLE:
            if start:
                self.commit_state = COMMIT_REQUEST
                self.dropped = 0
                self.shadow_default = 0
            elif start is None:
                self.commit_state = None
                self.shadow_default = None
        elif state == COMMIT_REQUEST:
            if cack_sync == 1:
                self.commit_state = COMMIT_ACK_LOW
            elif cack_sync is None:
                self.commit_state = None
        elif state == COMMIT_ACK_LOW:
            if cack_sync == 0:
                self.commit_state = COMMIT_SNAPSHOT
            elif cack_sync is None:
                self.commit_state = None
        elif state == COMMIT_SNAPSHOT:
            if arrival is True and fresh is True:
                self.commit_state = COMMIT_IDLE
            elif arrival is not False and fresh is not False:
                self.commit_state = None

        state = self.commit_state
        self.ring_request = None if state is None else int(state == COMMIT_REQUEST)
        self.ring_busy = None if state is None else state != COMMIT_IDLE
        self._ring_record(False)
        if self.out[2] is None:
            return None
        return self.out

    def _ring_record(self, rst):
        self.ring_trace.append({
            "rst": rst,
            "state": self.commit_state,
            "busy": self.ring_busy,
            "request": self.ring_request,
            "status_request": self.status_request,
            "dropped": self.dropped,
            "shadow_default": self.shadow_default,
            "mirror": self.mirror if self.mirror_known else None,
            "shadow": tuple(self.shadow) if self.shadow_known else None,
        })
