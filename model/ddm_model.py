import math

TX = 6
RX = 8
BANKS = 8
BEAMS = 8
HYPS = 6
TILE_BEATS = 2048
NODE_ID = 0x10
RESET_PATTERN = (0, 1, 2, 3, 4, 5, 6, 7)

# NUMBER FORMATS


def rne_shift(v, n):
    """Round half to even of v / 2**n."""
    if n == 0:
        return v
    q = v >> n
    rem = v - (q << n)
    half = 1 << (n - 1)
    if rem > half or (rem == half and q & 1):
        q += 1
    return q


def sat(v, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, v))


def sat16(v):
    return sat(v, 16)


def signed(v, bits):
    v &= (1 << bits) - 1
    if v >> (bits - 1):
        return v - (1 << bits)
    return v


def cmul(a, w):
    """Q1.15 complex a times Q1.13 complex w, rounded and saturated to 16 bits."""
    re = a[0] * w[0] - a[1] * w[1]
    im = a[0] * w[1] + a[1] * w[0]
    return sat16(rne_shift(re, 13)), sat16(rne_shift(im, 13))


def magnitude(re, im):
    """Max plus half min."""
    a = abs(re)
    b = abs(im)
    return max(a, b) + (min(a, b) >> 1)


# PHASOR

PHASOR_TABLE = [
    min(8191, math.floor(8192 * math.sin(2 * math.pi * i / 1024) + 0.5))
    for i in range(257)
]


def phasor(phase16):
    """(cos, sin) in Q1.13 of a 16-bit phase, from its top ten bits."""
    p = (phase16 & 0xFFFF) >> 6
    quadrant = p >> 8
    q = p & 0xFF
    near = PHASOR_TABLE[q]
    far = PHASOR_TABLE[256 - q]
    if quadrant == 0:
        return far, near
    if quadrant == 1:
        return -near, far
    if quadrant == 2:
        return -far, -near
    return near, -far


def conj(z):
    return z[0], -z[1]


# BAND ENERGY AND ROTATION


def band_energy(samples):
    return sum(magnitude(i, q) for i, q in samples)


def empty_pair(energies, pattern):
    """Rotation s with the least empty-pair energy, and whether another s ties."""
    e0 = pattern[6]
    e1 = pattern[7]
    sums = [energies[(s + e0) % BANKS] + energies[(s + e1) % BANKS] for s in range(BANKS)]
    least = min(sums)
    return sums.index(least), sums.count(least) > 1


def pattern_ok(pattern):
    if sorted(pattern) != list(range(BANKS)):
        return False
    return (pattern[7] - pattern[6]) % BANKS != 4


# RECEIVE FFT

TWIDDLE_1 = (5793, -5793)
TWIDDLE_3 = (-5793, -5793)


def _halve(re, im):
    return sat16(rne_shift(re, 1)), sat16(rne_shift(im, 1))


def _minus_j(z):
    return z[1], -z[0]


def fft8(x):
    """8-point DIT FFT over the receivers, scaled by 1/4, 16-bit outputs."""
    v = [tuple(x[r]) for r in (0, 4, 2, 6, 1, 5, 3, 7)]

    # stage 1
    for i in (0, 2, 4, 6):
        a = v[i]
        b = v[i + 1]
        v[i] = _halve(a[0] + b[0], a[1] + b[1])
        v[i + 1] = _halve(a[0] - b[0], a[1] - b[1])

    # stage 2
    for g in (0, 4):
        for k in (0, 1):
            a = v[g + k]
            t = v[g + k + 2]
            if k == 1:
                t = _minus_j(t)
            v[g + k] = _halve(a[0] + t[0], a[1] + t[1])
            v[g + k + 2] = _halve(a[0] - t[0], a[1] - t[1])

    # stage 3
    for k in range(4):
        a = v[k]
        z = v[k + 4]
        if k == 0:
            t = z
        elif k == 1:
            t = cmul(z, TWIDDLE_1)
        elif k == 2:
            t = _minus_j(z)
        else:
            t = cmul(z, TWIDDLE_3)
        v[k] = (sat16(a[0] + t[0]), sat16(a[1] + t[1]))
        v[k + 4] = (sat16(a[0] - t[0]), sat16(a[1] - t[1]))
    return v


# VELOCITY HYPOTHESES


def velocity_phase(tx_offset, h, d):
    """Phase of fold h - 3 at in-band bin d; tx_offset is unsigned."""
    offset = tx_offset & 0xFFFF
    return ((h - 3) * offset + ((d * offset) >> 8)) & 0xFFFF


def hypothesis_search(spectra, d, tx_offset, beam_step):
    hyp_peaks = []
    hyp_beams = []
    for h in range(HYPS):
        vphase = [velocity_phase(tx_offset[m], h, d) for m in range(TX)]
        best = -1
        best_beam = 0
        for b in range(BEAMS):
            re = 0
            im = 0
            for m in range(TX):
                theta = (b * beam_step[m] - vphase[m]) & 0xFFFF
                product = cmul(spectra[m][b], phasor(theta))
                re += product[0]
                im += product[1]
            mag = magnitude(re, im)
            if mag > best:
                best = mag
                best_beam = b
        hyp_peaks.append(best)
        hyp_beams.append(best_beam)

    peak = max(hyp_peaks)
    hyp = hyp_peaks.index(peak)
    return {
        'hyp': hyp,
        'beam': hyp_beams[hyp],
        'peak': peak,
        'hyp_peaks': hyp_peaks,
        'hyp_tie': hyp_peaks.count(peak) > 1,
        'vphase': [velocity_phase(tx_offset[m], hyp, d) for m in range(TX)],
    }


# CANDIDATE


def process_candidate(bank_words, pattern, tx_offset, beam_step, bin, range_bin, tile, tag):
    """Result of one candidate from word {range_bin, bin} of the eight banks."""
    energies = [band_energy(bank_words[b]) for b in range(BANKS)]
    rotation, rotation_tie = empty_pair(energies, pattern)
    d = 32 * rotation + bin

    lanes = [[tuple(s) for s in bank_words[(rotation + pattern[m]) % BANKS]] for m in range(TX)]
    spectra = [fft8(lane) for lane in lanes]
    search = hypothesis_search(spectra, d, tx_offset, beam_step)

    channels = []
    for m in range(TX):
        rotator = conj(phasor(search['vphase'][m]))
        for r in range(RX):
            channels.append(cmul(lanes[m][r], rotator))

    result = {
        'doppler': 256 * (search['hyp'] - 3) + d,
        'range': range_bin,
        'tile': tile,
        'tag': tag,
        'hypothesis': search['hyp'],
        'beam': search['beam'],
        'rotation': rotation,
        'd': d,
        'peak': search['peak'],
        'rotation_tie': rotation_tie,
        'hypothesis_tie': search['hyp_tie'],
        'hyp_peaks': search['hyp_peaks'],
        'vphase': search['vphase'],
        'energies': energies,
        'channels': channels,
    }
    result['beats'] = pack_result(result, channels)
    return result


# TRANSFER FORMATS


def pack_beat(samples):
    """Pack (i, q) samples at 32 bits each, I low; 8 for a cube beat, 16 for a result beat."""
    word = 0
    for r, (i, q) in enumerate(samples):
        word |= ((i & 0xFFFF) | (q & 0xFFFF) << 16) << (32 * r)
    return word


def unpack_beat(word, count=RX):
    samples = []
    for r in range(count):
        lane = word >> (32 * r)
        samples.append((signed(lane, 16), signed(lane >> 16, 16)))
    return samples


CANDIDATE_FIELDS = (
    ('bin', 0, 5),
    ('range', 5, 3),
    ('last', 8, 1),
    ('release', 9, 1),
    ('tile', 10, 6),
    ('tag', 16, 16),
)


def pack_candidate(bin, range_bin, tile, tag=0, last=False, release=False):
    values = {'bin': bin, 'range': range_bin, 'last': int(last), 'release': int(release),
              'tile': tile, 'tag': tag}
    word = 0
    for name, low, width in CANDIDATE_FIELDS:
        word |= (values[name] & ((1 << width) - 1)) << low
    return word


def unpack_candidate(word):
    """Fields of a candidate word; a word with last and release set is a release."""
    fields = {}
    for name, low, width in CANDIDATE_FIELDS:
        fields[name] = (word >> low) & ((1 << width) - 1)
    fields['last'] = bool(fields['last'])
    fields['release'] = bool(fields['release'])
    return fields


def pack_frame(read, node, address, data):
    return (int(read) << 31) | ((node & 0x7F) << 24) | ((address & 0xFF) << 16) | (data & 0xFFFF)


def unpack_frame(frame):
    return {
        'read': bool(frame >> 31 & 1),
        'node': frame >> 24 & 0x7F,
        'address': frame >> 16 & 0xFF,
        'data': frame & 0xFFFF,
    }


HEADER_FIELDS = (
    ('doppler', 0, 16),
    ('range', 16, 3),
    ('tile', 24, 6),
    ('tag', 32, 16),
    ('hypothesis', 48, 3),
    ('beam', 52, 3),
    ('rotation', 56, 3),
    ('d', 64, 8),
    ('peak', 96, 20),
    ('rotation_tie', 128, 1),
    ('hypothesis_tie', 129, 1),
)


def pack_result(header, channels):
    """Four 512-bit beats: the header, then channels 0-15, 16-31 and 32-47."""
    # The doppler field is packed 16 bits wide, which gives bits 15:11 as copies of bit 10.
    word = 0
    for name, low, width in HEADER_FIELDS:
        word |= (int(header[name]) & ((1 << width) - 1)) << low
    for h, peak in enumerate(header['hyp_peaks']):
        word |= (peak & 0xFFFFF) << (160 + 32 * h)
    beats = [word]
    for beat in range(3):
        beats.append(pack_beat(channels[16 * beat:16 * beat + 16]))
    return beats


def unpack_result(beats):
    header = beats[0]
    result = {}
    for name, low, width in HEADER_FIELDS:
        result[name] = (header >> low) & ((1 << width) - 1)
    result['doppler'] = signed(header, 11)
    result['rotation_tie'] = bool(result['rotation_tie'])
    result['hypothesis_tie'] = bool(result['hypothesis_tie'])
    result['hyp_peaks'] = [(header >> (160 + 32 * h)) & 0xFFFFF for h in range(HYPS)]
    result['channels'] = []
    for beat in beats[1:4]:
        result['channels'] += unpack_beat(beat, 16)
    return result


# BLOCK


def reset_config():
    return {
        'enable': 0,
        'pattern': list(RESET_PATTERN),
        'tx_offset': [0] * TX,
        'beam_step': [0] * TX,
    }


def copy_config(config):
    return {
        'enable': config['enable'],
        'pattern': list(config['pattern']),
        'tx_offset': list(config['tx_offset']),
        'beam_step': list(config['beam_step']),
    }


class Half:
    def __init__(self):
        self.state = 'free'  # free, filling or full
        self.tile = None
        self.beats = []
        self.order = 0  # fill sequence, older halves first


class Block:
    """Transaction-level model of what ddm_demux shows at its ports and registers.

    There is no timing. Events take effect in the order of the calls, and slot,
    result buffer and stream back-pressure are not modelled. A candidate is tried
    when it is offered and again after every later event while it waits, and the
    candidates behind a waiting one wait with it. Candidates wait while the applied
    enable is 0. Every result packet is appended to `results` in the order that the
    block sends them, and (word, outcome) of every candidate to `history` in the
    order in which they were resolved.

    A new Block is in the state after both resets, so cube beats are discarded up to
    and including the first cube_tlast. A commit written over the ring starts at once
    when the ring side is idle and is applied when the caller calls commit(). Status
    registers read the core's live counters, where the block shows its last status
    transfer.
    """

    def __init__(self, engines=2):
        self.engines = engines
        self.results = []
        self.history = []
        self.queue = []
        self.commit_busy = False
        self.ring_reset()
        self.core_reset()

    # RESETS

    def core_reset(self):
        """Reset of the core alone; returns the waiting candidate words that it flushed.

        Packets already in `results` stay there: the caller knows which of them the
        block had sent before the reset.
        """
        flushed = self.queue
        self.queue = []
        self.halves = [Half(), Half()]
        self.filling = None
        self.discard = True
        self.newest = None
        self.fill_sequence = 0
        self.config = reset_config()
        self.commits = 0
        self.sent = 0
        self.dropped = 0
        self.frame_errors = 0
        self.pattern_refused = False

        # A request still high is acknowledged without applying it.
        if self.commit_busy:
            self._finish_commit()
        return flushed

    def ring_reset(self):
        """Reset of the ring side alone; a commit not yet applied is abandoned."""
        self.shadow = reset_config()
        self.commit_request = False
        self.commit_busy = False
        self.holding = None

    # CUBE STREAM

    def cube_beat(self, data, tuser, last):
        """Offer one beat; returns write, full, error, discard or hold (not accepted).

        Every accepted beat, discarded or not, sets the newest tile number from tuser.
        """
        samples = unpack_beat(data) if isinstance(data, int) else [tuple(s) for s in data]
        tuser &= 0x3F

        if self.discard:
            self.newest = tuser
            if last:
                self.discard = False
            self._drain()
            return 'discard'

        if self.filling is None:
            free = [index for index in (0, 1) if self.halves[index].state == 'free']
            if not free:
                return 'hold'
            self.filling = free[0]
            half = self.halves[self.filling]
            half.state = 'filling'
            half.tile = tuser
            half.beats = []

        half = self.halves[self.filling]
        half.beats.append(samples)
        self.newest = tuser
        count = len(half.beats)

        if count == TILE_BEATS and last:
            half.state = 'full'
            self.fill_sequence += 1
            half.order = self.fill_sequence
            self.filling = None
            status = 'full'
        elif last or count == TILE_BEATS:
            self._free(half)
            self.filling = None
            self.frame_errors = (self.frame_errors + 1) & 0xFFFF
            self.discard = not last
            status = 'error'
        else:
            status = 'write'

        self._drain()
        return status

    # CANDIDATES

    def candidate(self, word):
        """Offer a candidate word; returns [packet], [] for a release, 'wait' or 'drop'."""
        self.queue.append(word)
        if len(self.queue) > 1:
            return 'wait'
        outcome = self._try(word)
        if outcome == 'wait':
            return outcome
        self.queue.pop(0)
        self.history.append((word, outcome))
        return outcome

    def _drain(self):
        while self.queue:
            outcome = self._try(self.queue[0])
            if outcome == 'wait':
                return
            self.history.append((self.queue.pop(0), outcome))

    def _try(self, word):
        fields = unpack_candidate(word)
        if not self.config['enable']:
            return 'wait'
        tile = fields['tile']

        # full half
        full = [half for half in self.halves if half.state == 'full' and half.tile == tile]
        if full:
            half = min(full, key=lambda item: item.order)
            if fields['release']:
                self._free(half)
                return []
            packet = self._gather(half, fields, word)
            if fields['last']:
                self._free(half)
            return [packet]

        # filling or not started
        if any(half.state == 'filling' and half.tile == tile for half in self.halves):
            return 'wait'
        if self.newest is None or 1 <= (tile - self.newest) % 64 <= 31:
            return 'wait'

        # lost
        self.dropped = (self.dropped + 1) & 0xFFFF
        return 'drop'

    def _gather(self, half, fields, word):
        base = 256 * fields['range'] + fields['bin']
        bank_words = [half.beats[base + 32 * b] for b in range(BANKS)]
        packet = process_candidate(
            bank_words, self.config['pattern'], self.config['tx_offset'],
            self.config['beam_step'], fields['bin'], fields['range'], fields['tile'],
            fields['tag'])
        packet['word'] = word
        self.results.append(packet)
        self.sent = (self.sent + 1) & 0xFFFF
        return packet

    @staticmethod
    def _free(half):
        half.state = 'free'
        half.tile = None
        half.beats = []

    # COMMIT

    def _start_commit(self):
        self.holding = copy_config(self.shadow)
        self.commit_busy = True
        self.commit_request = False

    def _finish_commit(self):
        self.commit_busy = False
        self.holding = None
        if self.commit_request:
            self._start_commit()

    def commit(self):
        """Apply or refuse the commit in progress, starting one first if none is.

        Returns 'applied' or 'refused'. A commit requested while this one was busy
        starts next and needs its own call.
        """
        if not self.commit_busy:
            self._start_commit()
        staged = self.holding
        if pattern_ok(staged['pattern']):
            self.config = copy_config(staged)
            self.pattern_refused = False
            self.commits = (self.commits + 1) & 0xFFFF
            outcome = 'applied'
        else:
            self.pattern_refused = True
            outcome = 'refused'
        self._finish_commit()
        self._drain()
        return outcome

    # REGISTER RING

    def ring_frame(self, frame):
        """Returns the frame that leaves the node one ring cycle later."""
        fields = unpack_frame(frame)
        if fields['node'] != NODE_ID:
            return frame
        if fields['read']:
            return (frame & ~0xFFFF) | self.read_register(fields['address'])
        self.write_register(fields['address'], fields['data'])
        return frame

    def read_register(self, address):
        shadow = self.shadow
        pattern = shadow['pattern']
        if address == 0x00:
            return 0xDD00 | self.engines
        if address == 0x01:
            return shadow['enable'] | int(self.commit_request) << 1
        if address == 0x02:
            return sum(pattern[m] << (3 * m) for m in range(5))
        if address == 0x03:
            return pattern[5] | pattern[6] << 3 | pattern[7] << 6
        if 0x10 <= address < 0x10 + TX:
            return shadow['tx_offset'][address - 0x10]
        if 0x20 <= address < 0x20 + TX:
            return shadow['beam_step'][address - 0x20]
        if address == 0x30:
            return self.commits
        if address == 0x31:
            return self.sent
        if address == 0x32:
            return self.dropped
        if address == 0x33:
            return self.frame_errors
        if address == 0x34:
            return (int(self.pattern_refused) | self.config['enable'] << 1
                    | int(self.commit_busy) << 2)
        return 0

    def write_register(self, address, data):
        shadow = self.shadow
        pattern = shadow['pattern']
        data &= 0xFFFF
        if address == 0x01:
            shadow['enable'] = data & 1
            if data & 2:
                if self.commit_busy:
                    self.commit_request = True
                else:
                    self._start_commit()
        elif address == 0x02:
            for m in range(5):
                pattern[m] = (data >> (3 * m)) & 7
        elif address == 0x03:
            pattern[5] = data & 7
            pattern[6] = (data >> 3) & 7
            pattern[7] = (data >> 6) & 7
        elif 0x10 <= address < 0x10 + TX:
            shadow['tx_offset'][address - 0x10] = data
        elif 0x20 <= address < 0x20 + TX:
            shadow['beam_step'][address - 0x20] = data

    # STATUS

    def status(self):
        return {
            'COMMITS': self.read_register(0x30),
            'RESULTS': self.read_register(0x31),
            'DROPPED': self.read_register(0x32),
            'FRAME_ERRORS': self.read_register(0x33),
            'FLAGS': self.read_register(0x34),
        }

    def half_states(self):
        return [(half.state, half.tile) for half in self.halves]
