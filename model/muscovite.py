# ----------------------------------------------------------------------
# muscovite.py    Bit-exact reference model of the muscovite block
# ----------------------------------------------------------------------

import numpy as np

try:
    from . import make_tables
except ImportError:
    import make_tables

# ----------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------

SUBCARRIERS = 3276
ESTIMATES = 1638
POINTS = 819
BINS = 1024
LINKS = 8
SLOTS = 8
HISTORY_ROWS = 16

IDLE = 0
NEW = 1
ACQUIRE = 2
TRACK = 3

ID_VALUE = 0x4D430001

ADDRESS_ID = 0x00
ADDRESS_LINK_EN = 0x01
ADDRESS_LANE_EN = 0x02
ADDRESS_LOOP = 0x03
ADDRESS_DETECT = 0x04
ADDRESS_DROP = 0x05
ADDRESS_GAP_LIMIT = 0x06
ADDRESS_DOPPLER0 = 0x07
ADDRESS_DOPPLER1 = 0x08
ADDRESS_STATUS = 0x09
ADDRESS_SLOTS = 0x0A
ADDRESS_SLOT_DELAY = 0x10
ADDRESS_LANE = 0x80

STATUS_TRANSFORM_SATURATED = 0x1
STATUS_START_DROPPED = 0x2
STATUS_OCCASION_ABANDONED = 0x4

# Writable fields and their reset values
REGISTER_FIELDS = {
    ADDRESS_LINK_EN:   (0x0000FFFF, 0x0000FFFF),
    ADDRESS_LANE_EN:   (0x000000FF, 0x000000FF),
    ADDRESS_LOOP:      (0x00FFFF07, 0x00080402),
    ADDRESS_DETECT:    (0xFFFFFFFF, 0x00010000),
    ADDRESS_DROP:      (0xFFFFFFFF, 0x00000400),
    ADDRESS_GAP_LIMIT: (0x000000FF, 0x0000001C),
}

QUARTER_WAVE = np.array(make_tables.quarter_wave(), dtype=np.int64)
WINDOW_CORRECTION = make_tables.window_correction()
DELAY_REFERENCE = make_tables.delay_reference()


# ----------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def cos_sin(quadrant, index):
    """Cosine and sine from the quarter-wave table, scalars or arrays."""
    quadrant = np.asarray(quadrant, dtype=np.int64)
    index = np.asarray(index, dtype=np.int64)
    direct = QUARTER_WAVE[index]
    mirror = QUARTER_WAVE[256 - index]
    cosine = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [mirror, -direct, -mirror], direct)
    sine = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [direct, mirror, -direct], -mirror)
    return cosine, sine


def cos_sin_16(phase):
    cosine, sine = cos_sin((phase >> 14) & 3, (phase >> 6) & 255)
    return int(cosine), int(sine)


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


BITREV10 = np.array([bit_reverse(n, 10) for n in range(POINTS)], dtype=np.int64)


# ----------------------------------------------------------------------
# Transform
# ----------------------------------------------------------------------

def pair_average(estimates):
    values = np.asarray(estimates, dtype=np.int64).reshape(POINTS, 2, 2)
    return (values[:, 0, :] + values[:, 1, :] + 1) >> 1


def transform(points):
    """Ten saturating radix-2 stages; returns (bins as int64 array of shape (1024, 2), saturated)."""
    real = np.zeros(BINS, dtype=np.int64)
    imag = np.zeros(BINS, dtype=np.int64)
    real[BITREV10] = points[:, 0]
    imag[BITREV10] = points[:, 1]
    saturated = False
    all_points = np.arange(BINS, dtype=np.int64)

    for stage in range(10):
        span = 1 << stage
        upper = all_points[(all_points % (2 * span)) < span]
        lower = upper + span
        twiddle = (upper % span) << (9 - stage)
        cosine, sine = cos_sin(twiddle >> 8, twiddle & 255)

        product_real = real[lower] * cosine - imag[lower] * sine
        product_imag = real[lower] * sine + imag[lower] * cosine
        turn_real = product_real >> 12
        turn_imag = product_imag >> 12

        results = [
            (real[upper] + turn_real) >> 1,
            (imag[upper] + turn_imag) >> 1,
            (real[upper] - turn_real) >> 1,
            (imag[upper] - turn_imag) >> 1,
        ]
        for value in results:
            if value.max() > 32767 or value.min() < -32768:
                saturated = True
        results = [np.clip(value, -32768, 32767) for value in results]
        real[upper], imag[upper], real[lower], imag[lower] = results

    return np.stack([real, imag], axis=1), saturated


# ----------------------------------------------------------------------
# Detector
# ----------------------------------------------------------------------

# Sidelobe bound: (last distance in bins, shift) by ascending distance
SIDELOBE_SHIFTS = (
    (3, 4),
    (5, 5),
    (6, 6),
    (11, 7),
    (31, 8),
    (63, 11),
    (127, 12),
    (255, 14),
    (512, 16),
)

LIST_LENGTH = 8


def bin_distance(first, second):
    return min((first - second) % BINS, (second - first) % BINS)


def sidelobe_shift(distance):
    for last, shift in SIDELOBE_SHIFTS:
        if distance <= last:
            return shift
    raise ValueError("distance beyond half the transform")


def rejects(peak, candidate):
    shift = sidelobe_shift(bin_distance(peak[0], candidate[0]))
    return candidate[1] < peak[1] >> shift


def follows(candidate, start):
    """True when the candidate comes after start in the list order."""
    return candidate[1] < start[1] or (candidate[1] == start[1] and candidate[0] > start[0])


def local_peaks(profile, threshold):
    padded = np.concatenate([profile[-1:], profile, profile[:1]])
    peaks = []
    for bin_index in range(BINS):
        power = int(padded[bin_index + 1])
        if power >= threshold and power > padded[bin_index] and power >= padded[bin_index + 2]:
            peaks.append((bin_index, power))
    return peaks


def search_peaks(profile, threshold):
    """Peak list and the number of passes the detector makes."""
    candidates = local_peaks(profile, threshold)
    peaks = []
    start = None
    passes = 0
    while True:
        passes += 1

        # Scan: the first survivors after the start, in list order
        survivors = []
        for candidate in candidates:
            if start is not None and not follows(candidate, start):
                continue
            if any(rejects(peak, candidate) for peak in peaks):
                continue
            position = len(survivors)
            for entry, (_, entry_power) in enumerate(survivors):
                if entry_power < candidate[1]:
                    position = entry
                    break
            if position < LIST_LENGTH:
                survivors.insert(position, candidate)
                del survivors[LIST_LENGTH:]

        # Survivors taken in order
        for survivor in survivors:
            if len(peaks) == LIST_LENGTH:
                break
            if not any(rejects(peak, survivor) for peak in peaks):
                peaks.append(survivor)

        if len(peaks) == LIST_LENGTH or len(survivors) < LIST_LENGTH:
            return peaks, passes
        start = survivors[-1]


def find_peaks(profile, threshold):
    return search_peaks(profile, threshold)[0]


# ----------------------------------------------------------------------
# Tap state bank
# ----------------------------------------------------------------------

class Bank:
    def __init__(self, lanes):
        self.valid = [0] * lanes
        self.slot = [0] * lanes
        self.cluster = [0] * lanes
        self.delay = [0] * lanes
        self.doppler = [0] * lanes
        self.reference = [0] * lanes
        self.gains = [[(0, 0)] * LINKS for _ in range(lanes)]


# ----------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------

class Muscovite:
    """Timing-free model: events are applied in program order."""

    def __init__(self, lanes=4):
        if not 3 <= lanes <= 8:
            raise ValueError("LANES is 3 to 8")
        self.lanes = lanes
        self.window_correction = list(WINDOW_CORRECTION)
        # History SRAM contents survive a reset, like the memories
        self.history = [[[(0, 0)] * LINKS for _ in range(SLOTS)] for _ in range(HISTORY_ROWS)]
        self.reset_core()

    # ------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------

    def reset_core(self):
        self.registers = {address: reset for address, (_, reset) in REGISTER_FIELDS.items()}
        self.status = 0
        self.doppler = [0, 0]

        self.slot_state = [IDLE] * SLOTS
        self.slot_cluster = [0] * SLOTS
        self.slot_delay = [0] * SLOTS
        self.row = 0
        self.previous_symbol = None
        self.peak_list = []

        self.banks = [Bank(self.lanes), Bank(self.lanes)]
        self.active = 0
        self.bank_ready = False

        self.occasion_open = False
        self.trace = {}

    def reset_register(self):
        """A register reset touches only the register domain, so no model state changes."""

    # ------------------------------------------------------------------
    # Register port
    # ------------------------------------------------------------------

    def write(self, address, data):
        address &= 0xFF
        data &= 0xFFFFFFFF
        if address in REGISTER_FIELDS:
            self.registers[address] = data & REGISTER_FIELDS[address][0]
        elif address in (ADDRESS_DOPPLER0, ADDRESS_DOPPLER1):
            self.doppler[address - ADDRESS_DOPPLER0] = to_signed(data, 16)
        elif address == ADDRESS_STATUS:
            self.status &= ~data & 0x7

    def read(self, address):
        address &= 0xFF
        if address == ADDRESS_ID:
            return ID_VALUE
        if address == ADDRESS_LANE_EN:
            return self.registers[address] & ((1 << self.lanes) - 1)
        if address in REGISTER_FIELDS:
            return self.registers[address]
        if address in (ADDRESS_DOPPLER0, ADDRESS_DOPPLER1):
            return self.doppler[address - ADDRESS_DOPPLER0] & 0xFFFF
        if address == ADDRESS_STATUS:
            return self.status
        if address == ADDRESS_SLOTS:
            value = 0
            for slot in range(SLOTS):
                value |= self.slot_state[slot] << (2 * slot)
                value |= self.slot_cluster[slot] << (16 + slot)
            return value
        if ADDRESS_SLOT_DELAY <= address < ADDRESS_SLOT_DELAY + SLOTS:
            return self.slot_delay[address - ADDRESS_SLOT_DELAY]
        if address >= ADDRESS_LANE:
            lane = (address - ADDRESS_LANE) >> 4
            item = address & 0xF
            if lane >= self.lanes:
                return 0
            bank = self.banks[self.active]
            if item == 0:
                return ((bank.valid[lane] << 31) | (bank.cluster[lane] << 30) | (bank.slot[lane] << 24) |
                        (bank.reference[lane] << 16) | bank.delay[lane])
            if item == 1:
                return bank.doppler[lane] & 0xFFFF
            if item >= 8:
                gain_i, gain_q = bank.gains[lane][item - 8]
                return ((gain_i & 0x3FFF) << 14) | (gain_q & 0x3FFF)
        return 0

    # ------------------------------------------------------------------
    # Configuration fields
    # ------------------------------------------------------------------

    def links_transform(self):
        return self.registers[ADDRESS_LINK_EN] & 0xFF

    def links_coefficient(self):
        return (self.registers[ADDRESS_LINK_EN] >> 8) & 0xFF

    def loop_gains(self):
        loop = self.registers[ADDRESS_LOOP]
        return loop & 0x7, (loop >> 8) & 0xFF, (loop >> 16) & 0xFF

    # ------------------------------------------------------------------
    # Occasion
    # ------------------------------------------------------------------

    def occasion(self, symbol, estimates, sent_count=None):
        """One DMRS occasion; estimates[n][1638] of (i, q), one row per enabled link in ascending order."""
        symbol &= 0xFF
        mask = self.links_transform()
        links = [link for link in range(LINKS) if (mask >> link) & 1]
        if not links:
            raise ValueError("an occasion needs at least one enabled link")
        if len(estimates) != len(links):
            raise ValueError("estimates given for %d links, LINK_EN enables %d" % (len(estimates), len(links)))
        total = len(links) * ESTIMATES
        sent = total if sent_count is None else sent_count
        if not 1 <= sent <= total:
            raise ValueError("sent_count out of range")

        # Occasion start
        if self.occasion_open:
            self.status |= STATUS_OCCASION_ABANDONED
        self.occasion_open = True
        gain_shift, delay_step, doppler_step = self.loop_gains()
        gap = None if self.previous_symbol is None else (symbol - self.previous_symbol) & 0xFF
        restart = gap is None or gap == 0 or gap > self.registers[ADDRESS_GAP_LIMIT]
        admitted = self.admit_peaks()

        level = [0] * SLOTS
        gain_level = [0] * SLOTS
        delay_error = [0] * SLOTS
        phase_step = [(0, 0)] * SLOTS
        doppler_error = [0, 0]
        contributed = [False, False]
        active_slots = [slot for slot in range(SLOTS) if self.slot_state[slot] != IDLE]
        previous_row = (self.row - 1) % HISTORY_ROWS
        doppler_phase = [(self.doppler[cluster] * (gap or 0)) & 0xFFFF for cluster in range(2)]

        trace = {
            "symbol": symbol, "links": links, "gap": gap, "restart": restart, "admitted": admitted,
            "points": [], "bins": [], "saturated": [], "captures": [], "gains": [],
        }
        self.trace = trace
        profile = np.zeros(BINS, dtype=np.int64)

        for position, link in enumerate(links[: sent // ESTIMATES]):
            # Transform and profile
            points = pair_average(estimates[position])
            bins, saturated = transform(points)
            if saturated:
                self.status |= STATUS_TRANSFORM_SATURATED
            power = (bins[:, 0] * bins[:, 0] + bins[:, 1] * bins[:, 1]) >> 3
            profile = power if position == 0 else profile + power
            trace["points"].append(points)
            trace["bins"].append(bins)
            trace["saturated"].append(saturated)

            # Per-link tracker update
            captures = {}
            gains = {}
            for slot in active_slots:
                delay = self.slot_delay[slot]
                centre_bin = ((delay + 32) >> 6) % BINS
                centre = tuple(int(v) for v in bins[centre_bin])
                early = tuple(int(v) for v in bins[(centre_bin - 1) % BINS])
                late = tuple(int(v) for v in bins[(centre_bin + 1) % BINS])
                captures[slot] = (centre, early, late)

                correction_i, correction_q = self.window_correction[delay & 63]
                gain = (
                    saturate((centre[0] * correction_i - centre[1] * correction_q) >> 14, 14),
                    saturate((centre[0] * correction_q + centre[1] * correction_i) >> 14, 14),
                )
                previous = self.history[previous_row][slot][link]
                state = self.slot_state[slot]
                written = gain

                if state == TRACK and not restart:
                    cluster = self.slot_cluster[slot]
                    cosine, sine = cos_sin_16(doppler_phase[cluster])
                    prediction = (
                        saturate((previous[0] * cosine - previous[1] * sine) >> 12, 14),
                        saturate((previous[0] * sine + previous[1] * cosine) >> 12, 14),
                    )
                    written = (
                        saturate(prediction[0] + ((gain[0] - prediction[0]) >> gain_shift), 14),
                        saturate(prediction[1] + ((gain[1] - prediction[1]) >> gain_shift), 14),
                    )
                    doppler_error[cluster] += gain[1] * prediction[0] - gain[0] * prediction[1]
                    contributed[cluster] = True

                if state == TRACK:
                    delay_error[slot] += ((late[0] ** 2 + late[1] ** 2) >> 3) - ((early[0] ** 2 + early[1] ** 2) >> 3)
                if state == ACQUIRE and not restart:
                    step_real, step_imag = phase_step[slot]
                    step_real += gain[0] * previous[0] + gain[1] * previous[1]
                    step_imag += gain[1] * previous[0] - gain[0] * previous[1]
                    phase_step[slot] = (step_real, step_imag)
                level[slot] += (centre[0] ** 2 + centre[1] ** 2) >> 3
                gain_level[slot] += written[0] ** 2 + written[1] ** 2

                self.write_gain(slot, link, written)
                gains[slot] = {"measured": gain, "written": written}
            trace["captures"].append(captures)
            trace["gains"].append(gains)

        if sent < total:
            return

        # Occasion end
        self.occasion_open = False
        for slot in active_slots:
            for link in range(LINKS):
                if link not in links:
                    self.write_gain(slot, link, (0, 0))

        trace.update({
            "profile": profile, "level": level, "gain_level": gain_level, "delay_error": delay_error,
            "doppler_error": doppler_error, "phase_step": phase_step,
        })

        drop = self.registers[ADDRESS_DROP]
        for slot in active_slots:
            if level[slot] < drop:
                self.slot_state[slot] = IDLE

        for slot in range(SLOTS):
            if self.slot_state[slot] == TRACK:
                reference = DELAY_REFERENCE[self.slot_delay[slot] & 63]
                delay_error[slot] -= (reference * level[slot]) >> 12
                if delay_error[slot] > 0:
                    self.slot_delay[slot] = (self.slot_delay[slot] + delay_step) & 0xFFFF
                elif delay_error[slot] < 0:
                    self.slot_delay[slot] = (self.slot_delay[slot] - delay_step) & 0xFFFF

        # Merge, strongest first
        ranked = sorted((slot for slot in range(SLOTS) if self.slot_state[slot] != IDLE),
                        key=lambda slot: (-gain_level[slot], slot))
        merged = []
        for position, slot in enumerate(ranked):
            if self.slot_state[slot] == IDLE:
                continue
            for other in ranked[position + 1:]:
                if self.slot_state[other] != IDLE and bin_distance(self.slot_bin(slot), self.slot_bin(other)) <= 1:
                    self.slot_state[other] = IDLE
                    merged.append(other)
        trace["merged"] = merged

        for cluster in range(2):
            if contributed[cluster]:
                if doppler_error[cluster] > 0:
                    self.doppler[cluster] = to_signed(self.doppler[cluster] + doppler_step, 16)
                elif doppler_error[cluster] < 0:
                    self.doppler[cluster] = to_signed(self.doppler[cluster] - doppler_step, 16)

        for slot in range(SLOTS):
            if self.slot_state[slot] == ACQUIRE and not restart:
                scores = []
                for cluster in range(2):
                    cosine, sine = cos_sin_16((self.doppler[cluster] * gap) & 0xFFFF)
                    scores.append(phase_step[slot][0] * cosine + phase_step[slot][1] * sine)
                self.slot_cluster[slot] = 1 if scores[1] > scores[0] else 0
                self.slot_state[slot] = TRACK
            elif self.slot_state[slot] == NEW:
                self.slot_state[slot] = ACQUIRE

        # Lanes, strongest first
        tracked = [slot for slot in range(SLOTS) if self.slot_state[slot] == TRACK]
        carried = sorted(tracked, key=lambda slot: (-gain_level[slot], slot))[: self.lanes]
        bank = self.banks[1 - self.active]
        for lane in range(self.lanes):
            if lane < len(carried):
                slot = carried[lane]
                cluster = self.slot_cluster[slot]
                bank.valid[lane] = 1
                bank.slot[lane] = slot
                bank.cluster[lane] = cluster
                bank.delay[lane] = self.slot_delay[slot]
                bank.doppler[lane] = self.doppler[cluster]
                bank.reference[lane] = symbol
                bank.gains[lane] = list(self.history[self.row][slot])
            else:
                bank.valid[lane] = 0
                bank.slot[lane] = 0
                bank.cluster[lane] = 0
                bank.delay[lane] = 0
                bank.doppler[lane] = 0
                bank.reference[lane] = 0
                bank.gains[lane] = [(0, 0)] * LINKS
        self.bank_ready = True
        trace["lanes"] = carried

        self.row = (self.row + 1) % HISTORY_ROWS
        self.previous_symbol = symbol

        self.peak_list, trace["passes"] = search_peaks(profile, self.registers[ADDRESS_DETECT])
        trace["peaks"] = list(self.peak_list)

    def admit_peaks(self):
        admitted = []
        for peak_bin, _ in self.peak_list:
            occupied = False
            for slot in range(SLOTS):
                if self.slot_state[slot] != IDLE and bin_distance(peak_bin, self.slot_bin(slot)) <= 1:
                    occupied = True
            if occupied:
                continue
            for slot in range(SLOTS):
                if self.slot_state[slot] == IDLE:
                    self.slot_state[slot] = NEW
                    self.slot_cluster[slot] = 0
                    self.slot_delay[slot] = peak_bin * 64
                    admitted.append((slot, peak_bin))
                    break
        self.peak_list = []
        return admitted

    def slot_bin(self, slot):
        return ((self.slot_delay[slot] + 32) >> 6) % BINS

    def write_gain(self, slot, link, gain):
        self.history[self.row][slot][link] = gain

    # ------------------------------------------------------------------
    # Symbol
    # ------------------------------------------------------------------

    def start(self, symbol):
        """A start that is taken; returns the coefficients as a list of (i, q)."""
        symbol &= 0xFF
        if self.bank_ready:
            self.active = 1 - self.active
            self.bank_ready = False
        lanes = self.registers[ADDRESS_LANE_EN] & ((1 << self.lanes) - 1)
        mask = self.links_coefficient()
        links = [link for link in range(LINKS) if (mask >> link) & 1]
        if not links:
            return []

        bank = self.banks[self.active]
        subcarrier = np.arange(SUBCARRIERS, dtype=np.int64)
        total_real = np.zeros((SUBCARRIERS, len(links)), dtype=np.int64)
        total_imag = np.zeros((SUBCARRIERS, len(links)), dtype=np.int64)
        for lane in range(self.lanes):
            if not ((lanes >> lane) & 1 and bank.valid[lane]):
                continue
            doppler_phase = (bank.doppler[lane] * ((symbol - bank.reference[lane]) & 0xFF)) & 0xFFFF
            theta = (4 * doppler_phase - bank.delay[lane] * (subcarrier - 1)) & 0x3FFFF
            cosine, sine = cos_sin(theta >> 16, (theta >> 8) & 255)
            for column, link in enumerate(links):
                gain_i, gain_q = bank.gains[lane][link]
                total_real[:, column] += gain_i * cosine - gain_q * sine
                total_imag[:, column] += gain_i * sine + gain_q * cosine

        real = np.clip((total_real + 512) >> 10, -32768, 32767).reshape(-1)
        imag = np.clip((total_imag + 512) >> 10, -32768, 32767).reshape(-1)
        return list(zip(real.tolist(), imag.tolist()))

    def drop_start(self, symbol):
        """A start that arrives while one is pending."""
        self.status |= STATUS_START_DROPPED
