import math
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
try:
    import filter_coef
except ImportError:
    filter_coef = None

FILTER_TAPS = 38
SAMPLES_PER_SYMBOL = 8
PHASE_UNITS = 1024
SAMPLE_PERIOD_NS = 125.0
TICK_CYCLES = 1024
LEAD_SAMPLES = 8          # noise before a packet
TAIL_SAMPLES = 16         # noise after it
RAMP_SYMBOLS = 2          # carrier before the preamble


# SPEED GRADES
class Grade:
    """A speed grade of the one RTL: its core clock period, and the DEADLINE and REQ_INTERVAL values that give
    the plan's 22.5 ms deadline and two-slot (1.25 ms) request interval in ticks of TICK_CYCLES at that clock.
    The RTL resets both registers to the base grade's values. `prefix` starts the names of the grade's cases."""

    def __init__(self, name, core_period_ns, deadline, req_interval, prefix):
        self.name = name
        self.core_period_ns = core_period_ns
        self.deadline = deadline
        self.req_interval = req_interval
        self.prefix = prefix
        self.cycles_per_sample = SAMPLE_PERIOD_NS / core_period_ns


BASE_GRADE = Grade("118", 8.474, 2592, 144, "")
GRADES = {grade.name: grade for grade in (BASE_GRADE, Grade("133", 7.5, 2930, 163, "g133_"))}


# PACKET TYPES
TYPE_2DH1 = 0b0100
TYPE_2DH3 = 0b1010
TYPE_2DH5 = 0b1110
TYPE_3DH1 = 0b1000
TYPE_3DH3 = 0b1011
TYPE_3DH5 = 0b1111
TYPE_DH3 = 0b1011
TYPE_DH5 = 0b1111

EDR_TYPES = {TYPE_2DH1: 2, TYPE_2DH3: 2, TYPE_2DH5: 2, TYPE_3DH1: 3, TYPE_3DH3: 3, TYPE_3DH5: 3}
BR_TYPES = {TYPE_DH3: 1, TYPE_DH5: 1}

# Largest LENGTH of each type, in user bytes
EDR_MAXIMUM = {TYPE_2DH1: 54, TYPE_2DH3: 367, TYPE_2DH5: 679, TYPE_3DH1: 83, TYPE_3DH3: 552, TYPE_3DH5: 1021}
BR_MAXIMUM = {TYPE_DH3: 183, TYPE_DH5: 339}
RELAY_OVERHEAD = 16        # relay header, and the phone payload header and CRC, in the relay payload
RELAY_START = 112          # first bit of the phone payload in a relay payload


def maximum_length(ptype, edr):
    return (EDR_MAXIMUM if edr else BR_MAXIMUM)[ptype]

# STATUS EVENT CODES
EV_PHONE_OK = 0x1
EV_PHONE_FAIL = 0x2
EV_RELAY_OK = 0x3
EV_RELAY_FAIL = 0x4
EV_HEADER_FAIL = 0x5
EV_MERGE_START = 0x6
EV_MERGE_PASS = 0x7
EV_MERGE_FAIL = 0x8
EV_STORE_FULL = 0x9
EV_REQUEST = 0xA
EV_DELIVERED = 0xB
EV_LOST = 0xC
EV_DUPLICATE = 0xD
EV_NO_SYNC = 0xE


# BIT HELPERS
def int_bits(value, width):
    return [(value >> k) & 1 for k in range(width)]


def bits_int(bits):
    return sum(b << k for k, b in enumerate(bits))


def bytes_bits(data):
    out = []
    for byte in data:
        out += int_bits(byte, 8)
    return out


# CHECKS AND WHITENING
def whitening_seed(clk):
    """w[6] = 1 and w[5:0] = CLK[6:1] (Core Specification, Vol 2, Part B, 7.2)."""
    return 0x40 | ((clk >> 1) & 0x3F)


def whitening_step(w):
    top = (w >> 6) & 1
    return ((w << 1) & 0x7E) ^ (top << 4) ^ top


def whitening_bits(clk, count):
    w = whitening_seed(clk)
    out = []
    for _ in range(count):
        out.append((w >> 6) & 1)
        w = whitening_step(w)
    return out


def hec_register(bits, uap):
    h = uap & 0xFF
    for bit in bits:
        fb = ((h >> 7) & 1) ^ bit
        h = (h << 1) & 0xFF
        if fb:
            h ^= 0xA7
    return h


def hec_bits(data_bits, uap):
    h = hec_register(data_bits, uap)
    return [(h >> (7 - k)) & 1 for k in range(8)]


def crc16_register(bits, uap):
    c = uap & 0xFF
    for bit in bits:
        fb = ((c >> 15) & 1) ^ bit
        c = (c << 1) & 0xFFFF
        if fb:
            c ^= 0x1021
    return c


def crc16_bits(data_bits, uap):
    c = crc16_register(data_bits, uap)
    return [(c >> (15 - k)) & 1 for k in range(16)]


def crc8_register(bits):
    r = 0xFF
    for bit in bits:
        fb = ((r >> 7) & 1) ^ bit
        r = (r << 1) & 0xFF
        if fb:
            r ^= 0x07
    return r


def crc8_bits(data_bits):
    r = crc8_register(data_bits)
    return [(r >> (7 - k)) & 1 for k in range(8)]


# PACKET CONTENTS
def payload_header_bits(length, llid=2, flow=1):
    return int_bits(llid, 2) + [flow] + int_bits(length, 10) + [0, 0, 0]


def phone_payload_bits(user, uap, llid=2, flow=1):
    """Payload header, user bytes and CRC-16, in air order."""
    body = payload_header_bits(len(user), llid, flow) + bytes_bits(user)
    return body + crc16_bits(body, uap)


def relay_header_bits(frame, phone_clk, ack, length, seqn=0, previous=None):
    """`previous` is the clock tag at which the primary took the frame before; None sends the copy's own tag,
    which names no earlier copy."""
    if previous is None:
        previous = (phone_clk >> 2) & 0xFFFF
    body = (int_bits(frame, 8) + int_bits(phone_clk & 0x0FFFFFFF, 32) + int_bits(ack, 16)
            + int_bits(length | (seqn << 10), 16) + int_bits(previous, 16))
    return body + crc8_bits(body)


def relay_payload_bits(frame, phone_clk, ack, phone_bits, header_override=None, seqn=0, previous=None):
    """Relay payload header, relay header with CRC-8, then the phone payload as sent."""
    length = len(phone_bits) // 8 - 4
    if header_override is None:
        header = relay_header_bits(frame, phone_clk, ack, length, seqn, previous)
    else:
        header = header_override
    return payload_header_bits(length + RELAY_OVERHEAD) + header + phone_bits


def packet_header_bits(lt_addr, ptype, flow, arqn, seqn, uap):
    data = int_bits(lt_addr, 3) + int_bits(ptype, 4) + [flow, arqn, seqn]
    return data + hec_bits(data, uap)


def access_code_bits(sync_word):
    sync = int_bits(sync_word, 64)
    first, last = sync[0], sync[63]
    preamble = [first, 1 - first, first, 1 - first]
    trailer = [1 - last, last, 1 - last, last]
    return preamble + sync + trailer


class Packet:
    """One packet on air: its bits, its modulation and where its payload bits sit."""

    def __init__(self, sync_word, uap, clk, ptype, payload_bits, edr=True, lt_addr=1, flow=1, arqn=1,
                 seqn=0, header_errors=(), hec_uap=None):
        self.sync_word = sync_word
        self.uap = uap
        self.clk = clk
        self.ptype = ptype
        self.edr = edr
        self.seqn = seqn
        self.header = packet_header_bits(lt_addr, ptype, flow, arqn, seqn, uap if hec_uap is None else hec_uap)
        for position in header_errors:
            self.header[position] ^= 1
        self.payload = list(payload_bits)
        whitening = whitening_bits(clk, 18 + len(self.payload))
        self.header_air = [b ^ w for b, w in zip(self.header, whitening[:18])]
        self.payload_air = [b ^ w for b, w in zip(self.payload, whitening[18:])]
        self.bits_per_symbol = EDR_TYPES.get(ptype, 2) if edr else 1

    def payload_symbols(self):
        return -(-len(self.payload_air) // self.bits_per_symbol)


# MODULATION
def gaussian_kernel(bt=0.5, sps=SAMPLES_PER_SYMBOL):
    sigma = math.sqrt(math.log(2)) / (2 * math.pi * bt) * sps
    span = int(math.ceil(3.5 * sigma))
    t = np.arange(-span, span + 1)
    kernel = np.exp(-0.5 * (t / sigma) ** 2)
    return kernel / kernel.sum()


def psk_pulse(rolloff=1.0, delay=0.5, span=6, sps=SAMPLES_PER_SYMBOL):
    """Raised-cosine pulse, late by `delay` samples so that its eye opens at the sample the search picks."""
    t = (np.arange(-span * sps, span * sps + 1) + delay) / sps
    denominator = 1 - (2 * rolloff * t) ** 2
    near_pole = np.abs(denominator) < 1e-9
    regular = np.sinc(t) * np.cos(math.pi * rolloff * t) / np.where(near_pole, 1.0, denominator)
    return np.where(near_pole, math.pi / 4 * np.sinc(1 / (2 * rolloff)), regular)


DQPSK_PHASE = {(0, 0): 128, (0, 1): 384, (1, 1): -384, (1, 0): -128}
EIGHT_PHASE = {(0, 0, 0): 0, (0, 0, 1): 128, (0, 1, 1): 256, (0, 1, 0): 384, (1, 1, 0): 512,
               (1, 1, 1): -384, (1, 0, 1): -256, (1, 0, 0): -128}
EDR_SYNC_STEPS = [384, -384, 128, -128, 384, -128, 128, -384, 128, 384]


class Modulator:
    """Turns a packet into 8-bit I/Q samples at eight samples a symbol."""

    def __init__(self, gfsk_amplitude=100.0, psk_amplitude=95.0, index=0.32, noise=1.0, seed=1):
        self.gfsk_amplitude = gfsk_amplitude
        self.psk_amplitude = psk_amplitude
        self.index = index
        self.noise = noise
        self.rng = np.random.default_rng(seed)
        self.gauss = gaussian_kernel()
        self.pulse = psk_pulse()

    def symbol_phases(self, packet, errors):
        """Differential phase of every DPSK symbol from 65 on, in 1024ths of a turn, with errors applied."""
        steps = list(EDR_SYNC_STEPS)
        bits = packet.payload_air
        n = packet.bits_per_symbol
        for k in range(packet.payload_symbols()):
            group = bits[k * n:(k + 1) * n]
            group = group + [0] * (n - len(group))
            steps.append((DQPSK_PHASE if n == 2 else EIGHT_PHASE)[tuple(group)])
        for position, step in errors.items():
            steps[10 + position] = step
        steps += [0, 0]
        return steps

    def modulate(self, packet, lead=LEAD_SAMPLES, tail=TAIL_SAMPLES, errors=None):
        """Samples of the whole packet with `lead` noise samples before it. Returns (samples, symbol 0 sample)."""
        sps = SAMPLES_PER_SYMBOL
        gfsk_bits = access_code_bits(packet.sync_word) + [b for b in packet.header_air for _ in range(3)]
        if not packet.edr:
            gfsk_bits += packet.payload_air
            if errors:
                for position in errors:
                    gfsk_bits[126 + position] ^= 1
        ramp = RAMP_SYMBOLS
        first_symbol = -67 - ramp
        # Carrier on from the ramp, NRZ from the preamble on
        nrz = [0.0] * ramp + [2.0 * b - 1 for b in gfsk_bits]
        if packet.edr:
            nrz += [0.0] * 8
        else:
            nrz += [0.0] * 4
        pulses = np.repeat(np.array(nrz), sps)
        frequency = np.convolve(pulses, self.gauss, mode="same")
        phase = np.concatenate(([0.0], np.cumsum(frequency * math.pi * self.index / sps)))[:-1]
        start = self.rng.uniform(0, 2 * math.pi)
        gfsk = self.gfsk_amplitude * np.exp(1j * (phase + start))
        # Symbol k spans samples 8(k - first_symbol) .. +8 of this array; its phase is complete at the end
        origin = -first_symbol * sps
        total_symbols = len(nrz)
        if packet.edr:
            steps = self.symbol_phases(packet, errors or {})
            psk_symbols = 1 + len(steps)
            end_symbol = 64 + psk_symbols
            length = origin + (end_symbol + 1) * sps
            signal = np.zeros(length, dtype=complex)
            guard_end = origin + 62 * sps
            signal[:min(len(gfsk), guard_end)] = gfsk[:guard_end]
            if len(gfsk) < guard_end:
                signal[len(gfsk):guard_end] = gfsk[-1]
            reference = np.angle(gfsk[min(len(gfsk), origin + 60 * sps) - 1])
            impulses = np.zeros(length, dtype=complex)
            angle = reference
            for k in range(psk_symbols):
                if k > 0:
                    angle += steps[k - 1] * 2 * math.pi / PHASE_UNITS
                position = origin + (64 + k + 1) * sps
                if position < length:
                    impulses[position] = np.exp(1j * angle)
            psk = np.convolve(impulses, self.pulse, mode="same") * self.psk_amplitude
            fade = np.clip((np.arange(length) - (guard_end - 2 * sps)) / (2 * sps), 0, 1)
            signal = signal * (1 - fade) + psk * fade
            last = origin + (end_symbol + 2) * sps
            signal[last:] = 0
        else:
            signal = gfsk
            total = origin + (total_symbols + first_symbol) * sps
            signal = signal[:total]
        noise = self.noise * (self.rng.standard_normal(len(signal)) + 1j * self.rng.standard_normal(len(signal)))
        signal = signal + noise
        lead_noise = self.noise * (self.rng.standard_normal(lead) + 1j * self.rng.standard_normal(lead))
        tail_noise = self.noise * (self.rng.standard_normal(tail) + 1j * self.rng.standard_normal(tail))
        whole = np.concatenate((lead_noise, signal, tail_noise))
        i = np.clip(np.round(whole.real), -128, 127).astype(int)
        q = np.clip(np.round(whole.imag), -128, 127).astype(int)
        # Sample index of the end of symbol 0 (the last sync bit), before the receive filter
        symbol_zero = lead + origin + sps
        return list(zip(i.tolist(), q.tolist())), symbol_zero

    def noise_samples(self, count, level=2.5):
        """Idle noise. It is strong enough that no run of zero samples gives a steady phase, which a search
        for an all-zero sync word would take for an access code."""
        i = np.clip(np.round(level * self.rng.standard_normal(count)), -128, 127).astype(int)
        q = np.clip(np.round(level * self.rng.standard_normal(count)), -128, 127).astype(int)
        return list(zip(i.tolist(), q.tolist()))


# ERROR INJECTION
def flip_error(packet, position, strong=False, weak_margin=None):
    """Symbol step that flips payload bit `position` alone: past the nearest boundary (weak) or onto the
    neighbouring point (strong). Returns (symbol, step) or None when no single rotation flips that bit."""
    n = packet.bits_per_symbol
    if n == 1:
        return None
    symbol = position // n
    group = packet.payload_air[symbol * n:(symbol + 1) * n]
    group = group + [0] * (n - len(group))
    table = DQPSK_PHASE if n == 2 else EIGHT_PHASE
    spacing = 256 if n == 2 else 128
    if weak_margin is None:
        weak_margin = 40 if n == 2 else 24
    nominal = table[tuple(group)]
    for direction in (1, -1):
        neighbour = int(signed_phase(nominal + direction * spacing))
        other = [key for key, value in table.items() if (value - neighbour) % PHASE_UNITS == 0][0]
        changed = [k for k in range(n) if other[k] != group[k]]
        if changed == [position % n]:
            move = spacing if strong else spacing // 2 + weak_margin
            return symbol, int(signed_phase(nominal + direction * move))
    return None


# RECEIVE CHAIN
def filter_taps(taps=FILTER_TAPS):
    if filter_coef is not None:
        return filter_coef.coefficients(taps)
    cutoff = 0.9 / 8.0
    centre = (taps - 1) / 2
    ideal = []
    for n in range(taps):
        offset = n - centre
        sinc = 1.0 if offset == 0 else math.sin(2 * math.pi * cutoff * offset) / (2 * math.pi * cutoff * offset)
        ideal.append(2 * cutoff * sinc * (0.54 - 0.46 * math.cos(2 * math.pi * n / (taps - 1))))
    scale = 2048 / sum(ideal)
    half = [math.floor(ideal[k] * scale + 0.5) for k in range((taps + 1) // 2)]
    return half + half[:taps // 2][::-1]


def channel_filter(values, taps=FILTER_TAPS):
    h = np.array(filter_taps(taps), dtype=np.int64)
    x = np.array(values, dtype=np.int64)
    total = np.convolve(x, h)[:len(x)]
    return np.clip(total >> 9, -512, 511)


def phases(samples):
    i = channel_filter([s[0] for s in samples])
    q = channel_filter([s[1] for s in samples])
    angle = np.arctan2(q.astype(float), i.astype(float))
    return np.mod(np.round(angle * PHASE_UNITS / (2 * math.pi)).astype(np.int64), PHASE_UNITS)


def steady_channel(length, level, density, seed, taps=FILTER_TAPS):
    """Samples of `level` or `level` + 1 whose filtered value stays on one step once the filter is full.

    The ones are placed one at a time, at random with the given density, and a choice is taken back when
    some later output could no longer stay on the step. The sum then lands anywhere on the step, close to
    either rounding edge at times, so the filter's products and carries must be exact to hold the value."""
    h = filter_taps(taps)
    total = sum(h)
    step = -(-(total * level) // 512)
    low = 512 * step - total * level
    high = low + 511
    most = [0] * (taps + 1)
    least = [0] * (taps + 1)
    for free in range(1, taps + 1):
        most[free] = sum(max(0, c) for c in h[:free])
        least[free] = sum(min(0, c) for c in h[:free])
    pick = random.Random(seed)
    ones = []
    choices = []

    def feasible(n):
        for later in range(max(n, taps - 1), n + taps):
            fixed = sum(h[k] * ones[later - k] for k in range(later - n, taps) if 0 <= later - k <= n)
            free = later - n
            if fixed + most[free] < low or fixed + least[free] > high:
                return False
        return True

    while len(ones) < length:
        n = len(ones)
        if len(choices) <= n:
            first = 1 if pick.random() < density else 0
            choices.append([first, 1 - first])
        if not choices[n]:
            choices.pop()
            ones.pop()
            continue
        ones.append(choices[n].pop(0))
        if not feasible(n):
            ones.pop()
    samples = [level + one for one in ones]
    filtered = channel_filter(samples, taps)[taps - 1:]
    assert all(int(v) == step for v in filtered), "filtered value left its step"
    return samples, step


def steady_samples(length, taps=FILTER_TAPS):
    """I and Q samples whose filtered vector stays exactly on one value, so the phase is steady and every
    hard bit is zero from sample `taps` + 7 on."""
    i, _ = steady_channel(length, 3, 0.15, 2, taps)
    q, _ = steady_channel(length, -4, 0.15, 1, taps)
    return list(zip(i, q)), taps + 7


def signed_phase(value):
    value = np.mod(value, PHASE_UNITS)
    return np.where(value >= 512, value - PHASE_UNITS, value)


def differences(p):
    d = np.zeros(len(p), dtype=np.int64)
    d[8:] = signed_phase(p[8:] - p[:-8])
    return d


def sat7(x):
    return max(-7, min(7, int(x)))


def gfsk_soft(d):
    return sat7(int(d) >> 4)


def dqpsk_soft(d):
    d = int(d)
    first_one = d < 0
    m1 = min(abs(d), 512 - abs(d))
    second_one = abs(d) > 256
    m2 = abs(abs(d) - 256)
    return [_signed(first_one, m1, 4), _signed(second_one, m2, 4)]


def eight_soft(d):
    d = int(d)
    e = int(signed_phase(d + 64))
    first_one = e < 0
    m1 = min(abs(e), 512 - abs(e))
    f = int(signed_phase(d - 448))
    second_one = abs(f) < 256
    m2 = abs(abs(f) - 256)
    third_one = 128 < abs(e) < 384
    m3 = min(abs(abs(e) - 128), abs(abs(e) - 384))
    return [_signed(first_one, m1, 3), _signed(second_one, m2, 3), _signed(third_one, m3, 3)]


def _signed(one, distance, shift):
    magnitude = min(7, distance >> shift)
    return magnitude if one else -magnitude


def search_sync(d, sync_word, start, threshold=6, stop=None):
    """Access-code search from sample `start`. Returns the sample of symbol 0, or None."""
    sync = int_bits(sync_word, 64)
    hard = (d > 0).astype(np.int64)
    stop = len(d) if stop is None else min(stop, len(d))
    sync_arr = np.array(sync)
    first = None
    for n in range(start + 504, stop):
        window = hard[n - 504:n + 1:8]
        distance = int(np.sum(window != sync_arr))
        if distance <= threshold:
            if first is None:
                first = n
                last = n
            else:
                last = n
        if first is not None and n == first + 7:
            break
    if first is None:
        return None
    return first + (last - first) // 2


class Reception:
    """What the receive chain makes of one packet: header, verdicts and payload soft bits."""

    def __init__(self):
        self.found = False
        self.header_ok = False
        self.ptype = None
        self.supported = False
        self.soft = []          # payload soft bits as received (whitened)
        self.bits = []          # dewhitened hard payload bits
        self.crc_ok = False
        self.relay_header_ok = None
        self.symbol_zero = None
        self.header_soft = []


def receive(samples, sync_word, uap, clk, edr_enabled, search_start=0, threshold=6, offset=0, relay=False,
            phone_uap=None):
    """Runs the receive chain over the samples of one slot."""
    result = Reception()
    p = phases(samples)
    d = differences(p)
    zero = search_sync(d, sync_word, search_start, threshold)
    if zero is None:
        return result
    result.found = True
    zero += offset
    result.symbol_zero = zero

    def symbol_d(k):
        n = zero + 8 * k
        return int(d[n]) if n < len(d) else 0

    header_soft = [gfsk_soft(symbol_d(5 + k)) for k in range(54)]
    result.header_soft = header_soft
    header_air = [1 if sum(header_soft[3 * k:3 * k + 3]) > 0 else 0 for k in range(18)]
    whitening = whitening_bits(clk, 18)
    header = [a ^ w for a, w in zip(header_air, whitening)]
    result.header_ok = hec_register(header, uap) == 0
    if not result.header_ok:
        return result
    ptype = bits_int(header[3:7])
    result.ptype = ptype
    table = EDR_TYPES if edr_enabled else BR_TYPES
    if ptype not in table:
        return result
    result.supported = True
    per_symbol = table[ptype]
    first_symbol = 75 if edr_enabled else 59

    def read(count):
        values = []
        k = 0
        while len(values) < count:
            dk = symbol_d(first_symbol + k)
            if per_symbol == 1:
                values.append(gfsk_soft(dk))
            elif per_symbol == 2:
                values += dqpsk_soft(dk)
            else:
                values += eight_soft(dk)
            k += 1
        return values[:count]

    def hard(count):
        soft = read(count)
        return [(1 if s > 0 else 0) ^ w for s, w in zip(soft, whitening_bits(clk, 18 + count)[18:])]

    # A phone copy is received up to its type's maximum whatever its LENGTH says, and checked at that
    # LENGTH. A relay copy ends where the L of its relay header puts the end of the phone payload.
    maximum = maximum_length(ptype, edr_enabled)
    length = bits_int(hard(16)[3:13])
    result.over = length > maximum
    if relay:
        relay_bits = hard(RELAY_START)
        result.relay_header_ok = crc8_register(relay_bits[16:RELAY_START]) == 0
        if result.relay_header_ok:
            length = bits_int(relay_bits[72:82])
            result.over = length + RELAY_OVERHEAD > maximum
            length = min(length, maximum - RELAY_OVERHEAD)
            total = RELAY_START + 8 * (length + 4)
        else:
            # Read on as LENGTH_R says, so that the bits can still be held to what was sent
            total = 8 * (2 + length)
        checked = total
    else:
        length = min(length, maximum)
        total = 8 * (maximum + 4)
        checked = 8 * (length + 4)
    result.length = length
    soft = read(total)
    whitening = whitening_bits(clk, 18 + len(soft))[18:]
    result.soft = soft
    result.bits = [(1 if s > 0 else 0) ^ w for s, w in zip(soft, whitening)]
    result.dewhitened = [(-s if w else s) for s, w in zip(soft, whitening)]
    if relay:
        phone = result.bits[RELAY_START:checked]
        length_r = bits_int(result.bits[3:13])
        result.crc_ok = (crc16_register(phone, phone_uap) == 0 and not result.over
                         and length_r == length + RELAY_OVERHEAD)
    else:
        result.crc_ok = crc16_register(result.bits[:checked], uap) == 0 and not result.over
    return result


# MERGE
def merge_decide(phone_soft, relay_soft):
    """Sum of two dewhitened copies; a zero sum takes the phone copy's bit."""
    out = []
    for a, b in zip(phone_soft, relay_soft):
        total = a + b
        out.append(1 if total > 0 else (0 if total < 0 else (1 if a > 0 else 0)))
    return out


def merge_reads(length):
    return -(-8 * (length + 4) // 16)


def merge_cycles(length):
    """Cycles from the merge-start event to the verdict event by the pipeline of the plan."""
    return (merge_reads(length) - 1) + 6


# HOP SELECTION
PERM_INDEX = [(0, 1), (2, 3), (1, 2), (3, 4), (0, 4), (1, 3), (0, 2), (3, 4), (1, 4), (0, 3), (2, 4), (1, 3),
              (0, 3), (1, 2)]


def perm5(z, control):
    bits = [(z >> k) & 1 for k in range(5)]
    for stage in range(13, -1, -1):
        if (control >> stage) & 1:
            a, b = PERM_INDEX[stage]
            bits[a], bits[b] = bits[b], bits[a]
    return bits_int(bits)


def hop_channel(address, clk, afh_enabled=False, channel_map=(1 << 79) - 1):
    """Connection-state channel from A[27:0] = {UAP[3:0], LAP} and CLK[27:0]."""
    a = address & 0x0FFFFFFF
    x = (clk >> 2) & 0x1F
    # An adapted piconet keeps the channel of the slot before a CLK1 = 1 slot.
    y1 = 0 if afh_enabled else (clk >> 1) & 1
    y2 = 32 * y1
    big_a = ((a >> 23) & 0x1F) ^ ((clk >> 21) & 0x1F)
    big_b = (a >> 19) & 0x0F
    c_bits = [(a >> k) & 1 for k in (0, 2, 4, 6, 8)]
    big_c = bits_int(c_bits) ^ ((clk >> 16) & 0x1F)
    big_d = ((a >> 10) & 0x1FF) ^ ((clk >> 7) & 0x1FF)
    e_bits = [(a >> k) & 1 for k in (1, 3, 5, 7, 9, 11, 13)]
    big_e = bits_int(e_bits)
    big_f = (16 * ((clk >> 7) & 0x1FFFFF)) % 79
    z = ((x + big_a) % 32) ^ big_b
    control = big_d | ((big_c ^ (0x1F if y1 else 0)) << 9)
    permuted = perm5(z, control)
    bank = list(range(0, 79, 2)) + list(range(1, 79, 2))
    channel = bank[(permuted + big_e + big_f + y2) % 79]
    if not afh_enabled or (channel_map >> channel) & 1:
        return channel
    used = [c for c in bank if (channel_map >> c) & 1]
    if not used:
        return channel
    f_prime = (16 * ((clk >> 7) & 0x1FFFFF)) % len(used)
    return used[(permuted + big_e + f_prime + y2) % len(used)]


# COPIES ON AIR
class Link:
    def __init__(self, sync_word, lap, uap):
        self.sync_word = sync_word
        self.lap = lap
        self.uap = uap

    @property
    def address(self):
        return ((self.uap & 0xF) << 24) | (self.lap & 0xFFFFFF)

    @property
    def register(self):
        return ((self.uap & 0xFF) << 24) | (self.lap & 0xFFFFFF)


class Copy:
    """One phone or relay packet as samples, with what the receive chain must make of it."""

    def __init__(self, kind, samples, packet, crc_ok, header_result, soft_by_offset, user):
        self.kind = kind
        self.samples = samples
        self.packet = packet
        self.crc_ok = crc_ok
        self.header_result = header_result   # 0 ok, 2 HEC, 3 type, 4 relay header
        self.soft_by_offset = soft_by_offset
        self.user = user


OFFSETS = (-1, 0, 1)


def check_reception(samples, link, clk, edr, expect, error_positions, payload_bits, relay=False, phone_uap=None,
                    min_margin=2, lead=LEAD_SAMPLES, oversized=False):
    """Runs the receive chain at the chosen sample and one sample either side, and holds it to `expect`."""
    soft_by_offset = {}
    for offset in OFFSETS:
        r = receive(samples, link.sync_word, link.uap, clk, edr, search_start=max(0, lead - 40), offset=offset,
                    relay=relay, phone_uap=phone_uap)
        if not r.found:
            raise AssertionError("access code not found")
        if expect == "hec":
            assert not r.header_ok, "header passed"
            continue
        assert r.header_ok, f"header failed at offset {offset}"
        if expect == "type":
            assert not r.supported, "type accepted"
            continue
        assert r.supported, "type refused"
        if relay and expect == "relay_header":
            assert not r.relay_header_ok, "relay header passed"
        elif relay:
            assert r.relay_header_ok, f"relay header failed at offset {offset}"
        dewhitened = r.dewhitened
        if (relay or oversized) and r.over:
            # Reception ends at the type's maximum, inside the payload
            payload_bits = payload_bits[:len(r.bits)]
        assert len(r.bits) >= len(payload_bits), f"payload of {len(r.bits)} bits read, {len(payload_bits)} sent"
        for k, value in enumerate(dewhitened[:len(payload_bits)]):
            want = 1 if payload_bits[k] else -1
            if k in error_positions:
                assert value * want < 0, f"error at bit {k} not wrong ({value}) at offset {offset}"
            else:
                assert value * want >= min_margin, f"bit {k} soft {value} at offset {offset}"
        if expect in ("ok", "fail"):
            assert r.crc_ok == (expect == "ok"), f"CRC verdict {r.crc_ok} at offset {offset}"
        soft_by_offset[offset] = dewhitened[:len(payload_bits)]
    return soft_by_offset


def build_phone(link, clk, user, ptype=TYPE_2DH1, edr=True, seqn=0, errors=(), header_errors=(),
                modulator=None, lead=LEAD_SAMPLES, tail=TAIL_SAMPLES, check=True, length_error=None,
                oversized=False):
    """Phone copy. `errors` lists (payload bit, strong); `length_error` is a LENGTH bit (1 to 512) read wrong.
    `oversized` sends more user bytes than the type carries, so that the copy fails and is cut at the maximum."""
    _payload_errors_only(errors, len(user))
    if oversized and len(user) <= maximum_length(ptype, edr):
        raise ValueError("an oversized copy needs more user bytes than its type carries")
    if length_error is not None:
        errors = [(3 + length_error.bit_length() - 1, False)] + list(errors)
    bits = phone_payload_bits(user, link.uap)
    packet = Packet(link.sync_word, link.uap, clk, ptype, bits, edr=edr, seqn=seqn, header_errors=header_errors)
    symbol_errors, positions = _errors(packet, errors)
    samples, _ = modulator.modulate(packet, lead=lead, tail=tail, errors=symbol_errors)
    expect = _expectation(packet, edr, header_errors, positions)
    if oversized and expect == "ok":
        expect = "fail"
    soft = {}
    if check:
        soft = check_reception(samples, link, clk, edr, expect, set(positions), bits, lead=lead,
                               oversized=oversized)
    result = {"ok": 0, "fail": 0, "hec": 2, "type": 3}[expect]
    return Copy(0, samples, packet, expect == "ok", result, soft, user)


def build_relay(link, clk, phone_link, frame, phone_clk, ack, user, ptype=TYPE_2DH1, errors=(), modulator=None,
                header_error=False, lead=LEAD_SAMPLES, tail=TAIL_SAMPLES, check=True, length_r_error=None,
                seqn=0, previous=None):
    """Relay copy. `errors` lists (phone payload bit, strong); the phone payload starts at relay payload bit 112.
    `length_r_error` is a bit of LENGTH_R (1 to 512) read wrong. `seqn` and `previous` go into the relay
    header (SEQN of the frame, clock tag of the frame before at the primary)."""
    _payload_errors_only(errors, len(user))
    phone_bits = phone_payload_bits(user, phone_link.uap)
    override = None
    if header_error:
        override = relay_header_bits(frame, phone_clk, ack, len(user), seqn, previous)
        override[3] ^= 1
    bits = relay_payload_bits(frame, phone_clk, ack, phone_bits, header_override=override, seqn=seqn,
                              previous=previous)
    packet = Packet(link.sync_word, link.uap, clk, ptype, bits, edr=True)
    shifted = [(RELAY_START + position, strong) for position, strong in errors]
    if length_r_error is not None:
        shifted.append((3 + length_r_error.bit_length() - 1, False))
    symbol_errors, positions = _errors(packet, shifted)
    samples, _ = modulator.modulate(packet, lead=lead, tail=tail, errors=symbol_errors)
    if header_error:
        expect = "relay_header"
    else:
        # A relay header whose L the type cannot carry fails the copy
        fits = len(user) + RELAY_OVERHEAD <= maximum_length(ptype, True)
        phone_ok = crc16_register(phone_bits, phone_link.uap) == 0 and not positions and fits
        expect = "ok" if phone_ok else "fail"
    soft = {}
    if check:
        full = check_reception(samples, link, clk, True, expect, set(positions), bits, relay=True,
                               phone_uap=phone_link.uap, lead=lead)
        soft = {offset: values[RELAY_START:] for offset, values in full.items()}
    result = 4 if header_error else 0
    return Copy(1, samples, packet, expect == "ok", result, soft, user)


def _payload_errors_only(errors, length):
    """An error in the payload header would change LENGTH, and with it where the packet ends."""
    for position, _ in errors:
        if not 16 <= position < 8 * (length + 4) - 1:
            raise ValueError(f"error at bit {position} outside the user bytes and CRC")


def _errors(packet, errors):
    symbol_errors = {}
    positions = []
    for position, strong in errors:
        if packet.bits_per_symbol == 1:
            symbol_errors[position] = None
            positions.append(position)
            continue
        # In 8DPSK one of the three bits of a symbol has no neighbouring point that differs in it alone
        found = flip_error(packet, position, strong)
        if found is None:
            position += 1
            found = flip_error(packet, position, strong)
        symbol, step = found
        if symbol in symbol_errors:
            raise ValueError(f"two errors in symbol {symbol}")
        symbol_errors[symbol] = step
        positions.append(position)
    return symbol_errors, positions


def _expectation(packet, edr, header_errors, positions):
    if header_errors:
        return "hec"
    table = EDR_TYPES if edr else BR_TYPES
    if packet.ptype not in table:
        return "type"
    return "fail" if positions else "ok"


def check_merge(phone, relay, length):
    """Merge of two failed copies at every pair of sample choices; returns whether it passes. Every sum must
    be at least 2 away from zero, so that a phase one unit off in the block's CORDIC cannot turn a bit."""
    verdicts = set()
    for a in OFFSETS:
        for b in OFFSETS:
            p = phone.soft_by_offset[a]
            r = relay.soft_by_offset[b]
            decided = merge_decide(p, r)
            verdicts.add(crc16_register(decided, phone.packet.uap) == 0)
            sums = [x + y for x, y in zip(p, r)]
            if any(abs(s) < 2 for s in sums):
                raise AssertionError("merge sum within one step of zero")
    if len(verdicts) != 1:
        raise AssertionError("merge verdict depends on the sample chosen")
    return verdicts.pop()


# SEQUENCE TRACKER
CLASS_PACKET = 0
CLASS_MERGE = 1
CLASS_REQUEST = 2
CLASS_DELIVERY = 3
CLASS_NO_SYNC = 4

EVENT_CLASS = {EV_PHONE_OK: CLASS_PACKET, EV_PHONE_FAIL: CLASS_PACKET, EV_RELAY_OK: CLASS_PACKET,
               EV_RELAY_FAIL: CLASS_PACKET, EV_HEADER_FAIL: CLASS_PACKET, EV_STORE_FULL: CLASS_PACKET,
               EV_DUPLICATE: CLASS_PACKET, EV_MERGE_START: CLASS_MERGE, EV_MERGE_PASS: CLASS_MERGE,
               EV_MERGE_FAIL: CLASS_MERGE, EV_REQUEST: CLASS_REQUEST, EV_DELIVERED: CLASS_DELIVERY,
               EV_LOST: CLASS_DELIVERY, EV_NO_SYNC: CLASS_NO_SYNC}

# Detail bits that the interface fixes for each code
EVENT_MASK = {EV_PHONE_OK: 0xFFFF, EV_PHONE_FAIL: 0xFFFF, EV_RELAY_OK: 0x00FF, EV_RELAY_FAIL: 0x00FF,
              EV_HEADER_FAIL: 0x0007, EV_MERGE_START: 0x00FF, EV_MERGE_PASS: 0x00FF, EV_MERGE_FAIL: 0x00FF,
              EV_STORE_FULL: 0x0001, EV_REQUEST: 0x0FFF, EV_DELIVERED: 0x00FF, EV_LOST: 0x00FF,
              EV_DUPLICATE: 0x00FF, EV_NO_SYNC: 0x0001}

WORD_CYCLES = 2            # DSP words, at the bench's ready pattern
MERGE_ISSUE_CYCLES = 21    # relay verdict to the first slot read
MARGIN_CYCLES = 3 * TICK_CYCLES


class Entry:
    def __init__(self, kind):
        self.kind = kind
        self.done = False
        self.named = False
        self.crc_ok = False
        self.tag = None
        self.seqn = None
        self.length = None
        self.maximum = None
        self.fit = True
        self.stored = None


class FrameState:
    def __init__(self):
        self.state = "empty"       # empty, failed, merging, good, lost, delivered
        self.named = False         # a relay header that passed has named it
        self.entry = None
        self.user = None


class Tracker:
    """Tracker rules of the plan on an estimated time line in core cycles. Times only order the
    rules' timers against the stimulus; `check_margins` refuses a case where that order is close."""

    COUNTERS = ("PKT_OK", "PKT_FAIL", "MERGE_PASS", "MERGE_FAIL", "FRAMES_LOST", "REQUESTS", "SLOT_MISSED",
                "MSG_ERRORS")

    def __init__(self, settings):
        self.settings = settings
        # False lets a phone copy take the last free entry while H is missing, for a case that shows what the
        # reservation costs
        self.reserve_last = True
        self.events = []           # (time, class, code, info, extra, figure)
        self.dsp = []              # (time, first, last, data)
        self.requests = []         # (time, message)
        self.timers = []           # (time, frame) of timer decisions
        self.inputs = []           # (time, frame) of stimulus that acts on a frame
        self.reset(0)

    def reset(self, time):
        self.entries = [None] * 8
        self.frames = {}
        self.head = self.settings("FRAME_BASE")
        self.seen_after = None
        self.last_phone = None
        self.missing_since = None
        self.attempts = 0
        self.next_request = None
        self.pending_merge = None
        self.release_to = None
        self.head_named = False
        self.deadline_passed = False
        self.dsp_ready = True
        self.stall_after = None
        self.partial = None
        self.busy_until = time
        self.combiner_free = time
        self.now = time
        self.counters = {name: 0 for name in self.COUNTERS}
        self.optional_requests = 0
        self.irq = 0
        self.relay_ack = 0

    # FRAME NUMBERS
    def ahead(self, number):
        return (number - self.head) & 0xFF

    def frame(self, number):
        return self.frames.setdefault(number & 0xFF, FrameState())

    def entries_in_use(self):
        return sum(1 for entry in self.entries if entry is not None)

    def event(self, time, code, info, extra=0, figure=False, mask=None, optional=False):
        mask = EVENT_MASK[code] if mask is None else mask
        self.events.append((time, EVENT_CLASS[code], code, info & 0xFFFF, extra, figure, mask, optional))
        if code == EV_STORE_FULL:
            self.irq |= 2
        if code == EV_MERGE_FAIL:
            self.irq |= 16

    # COPIES
    def claim(self, time, kind):
        self.advance(time)
        free = [index for index, entry in enumerate(self.entries) if entry is None]
        if kind == 0 and len(free) == 1 and self.head_missing() and self.reserve_last:
            # The last free entry is kept for a relay copy while H is missing
            return None
        if free:
            self.entries[free[0]] = Entry(kind)
            return free[0]
        return None

    def phone_verdict(self, time, index, crc_ok, tag, seqn, length, maximum, fit=True):
        self.advance(time)
        self.counters["PKT_OK" if crc_ok else "PKT_FAIL"] += 1
        previous = self.last_phone
        self.last_phone = (seqn, crc_ok)
        if index is None:
            self.event(time, EV_STORE_FULL, 0)
            return
        if previous is not None and previous[0] == seqn and previous[1]:
            self.entries[index] = None
            self.event(time, EV_DUPLICATE, tag, mask=0xFFFF)
            return
        entry = self.entries[index]
        entry.done = True
        entry.crc_ok = crc_ok
        entry.tag = tag
        entry.seqn = seqn
        entry.length = length
        entry.maximum = maximum
        entry.fit = fit
        entry.stored = time
        self.event(time, EV_PHONE_OK if crc_ok else EV_PHONE_FAIL, tag)
        self.release_blocked(time)

    def header_fail(self, time, kind, flags):
        self.advance(time)
        self.counters["PKT_FAIL"] += 1
        self.event(time, EV_HEADER_FAIL, flags | kind)

    def no_sync(self, time, kind):
        self.advance(time)
        self.event(time, EV_NO_SYNC, kind)

    def bind(self, tag, seqn, previous):
        """Phone copies waiting for their number that a relay header binds: the copy at its clock tag, and
        copies with its SEQN whose tags lie after `previous` and before it. Returns the copy that speaks for
        the frame (the one at the tag if it passed, else the earliest in the window that passed, else the
        one at the tag) and frees every other one."""
        span = (tag - previous) & 0xFFFF
        at = None
        earliest = None
        bound = []
        for k, entry in enumerate(self.entries):
            if entry is None or entry.kind != 0 or not entry.done or entry.named:
                continue
            offset = (entry.tag - previous) & 0xFFFF
            if entry.tag == tag:
                bound.append(k)
                if at is None:
                    at = k
            elif 0 < offset < span and entry.seqn == seqn:
                bound.append(k)
                if entry.crc_ok and (earliest is None or offset < earliest[0]):
                    earliest = (offset, k)
        if (at is not None and self.entries[at].crc_ok) or earliest is None:
            chosen = at
        else:
            chosen = earliest[1]
        for k in bound:
            if k != chosen:
                self.entries[k] = None
        return chosen

    def relay_verdict(self, time, index, crc_ok, number, tag, length, ack, user, merged=None, fit=True, seqn=0,
                      previous=None):
        """`merged` is the merge verdict of the receive-chain model, used when both copies fail. A relay copy
        is unfit for merging when its L does not fit its own type."""
        self.advance(time)
        self.counters["PKT_OK" if crc_ok else "PKT_FAIL"] += 1
        self.relay_ack = ack
        self.inputs.append((time, number))
        state = self.frame(number)
        if (number & 0xFF) == self.head:
            self.head_named = True
        phone_index = self.bind(tag, seqn, tag if previous is None else previous)
        offset = self.ahead(number)
        duplicate = offset >= 192 or state.state in ("good", "delivered", "lost", "merging")
        far = 64 <= offset < 192
        if index is None:
            # Checked but not kept: its header still names the frame and binds a held phone copy
            if duplicate or far:
                raise ValueError("the interface leaves the event of a duplicate with no free entry unclear")
            self.event(time, EV_STORE_FULL, 1)
            self.note_seen(number)
            if phone_index is not None and self.entries[phone_index].crc_ok:
                self.entries[phone_index].named = True
                self.good(state, phone_index, user)
            else:
                if phone_index is not None:
                    self.entries[phone_index] = None
                state.state = "failed"
            self.update(time)
            return
        if duplicate or far:
            self.entries[index] = None
            if phone_index is not None:
                self.entries[phone_index] = None
            self.event(time, EV_DUPLICATE, number)
            if far:
                # Far ahead: the frame counts as named and everything before it is released at once. H is
                # missing in the same step, so a request for it may or may not go out first.
                head = self.frame(self.head)
                if head.state not in ("good", "merging", "lost", "delivered") and self.settings("CTRL") & 16:
                    attempt = self.attempts + 1 if self.missing_since is not None else 1
                    self.requests.append((time, (0x8 << 28) | (attempt << 8) | self.head, True))
                    self.event(time, EV_REQUEST, (attempt << 8) | self.head, optional=True)
                    self.optional_requests += 1
                self.release_to = number & 0xFF
                state.named = True
                self.note_seen(number)
                self.update(time)
            return
        self.note_seen(number)
        self.event(time, EV_RELAY_OK if crc_ok else EV_RELAY_FAIL, number)
        relay = self.entries[index]
        relay.done = True
        relay.named = True
        if phone_index is not None:
            self.entries[phone_index].named = True
        if phone_index is not None and self.entries[phone_index].crc_ok:
            self.entries[index] = None
            self.good(state, phone_index, user)
        elif crc_ok:
            if phone_index is not None:
                self.entries[phone_index] = None
            self.good(state, index, user)
        elif phone_index is None:
            self.entries[index] = None
            state.state = "failed"
        else:
            phone = self.entries[phone_index]
            # Both copies are merged over the L of the relay header
            if fit and phone.fit and length <= phone.maximum and self.settings("CTRL") & 8:
                if merged is None:
                    raise ValueError("merge outcome not given")
                start = max(time + MERGE_ISSUE_CYCLES, self.combiner_free)
                cycles = merge_cycles(length)
                self.event(start, EV_MERGE_START, number, extra=cycles, figure=(length == 679))
                state.state = "merging"
                if state is self.frame(self.head):
                    self.next_request = None
                    self.merged_while_missing = self.missing_since is not None
                self.combiner_free = start + cycles + 4
                self.pending_merge = (start + cycles, number, phone_index, index, merged, user)
                self.update(time)
                return
            self.entries[index] = None
            self.entries[phone_index] = None
            state.state = "failed"
        self.update(time)

    def merge_done(self, time, number, phone_index, relay_index, passed, user):
        state = self.frame(number)
        self.entries[relay_index] = None
        if passed:
            self.counters["MERGE_PASS"] += 1
            self.event(time, EV_MERGE_PASS, number)
            self.good(state, phone_index, user)
        else:
            self.counters["MERGE_FAIL"] += 1
            self.event(time, EV_MERGE_FAIL, number)
            self.entries[phone_index] = None
            state.state = "failed"
            if (number & 0xFF) == self.head and getattr(self, "merged_while_missing", False):
                if not self.deadline_passed:
                    raise ValueError("the interface leaves the requests after a failed merge of a missing H unclear")
                state.state = "lost"
        self.deadline_passed = False
        self.merged_while_missing = False
        self.update(time)

    def good(self, state, index, user):
        state.state = "good"
        state.entry = index
        state.user = user
        if state is self.frame(self.head):
            # A good head is no longer missing
            self.cancel_timers(self.now)
            self.missing_since = None
            self.next_request = None

    def note_seen(self, number):
        offset = self.ahead(number)
        known = self.seen_after is not None and self.ahead(self.seen_after) < 192
        if offset < 192 and (not known or offset > self.ahead(self.seen_after)):
            self.seen_after = number

    # SIDE LINK
    def answer(self, time, number, available):
        self.advance(time)
        self.inputs.append((time, number))
        state = self.frame(number)
        if available or state.state in ("delivered", "lost", "good", "merging") or self.ahead(number) >= 64:
            return
        state.state = "lost"
        if (number & 0xFF) == self.head:
            self.missing_since = None
            self.next_request = None
        self.update(time)

    def message_error(self, time):
        self.advance(time)
        self.counters["MSG_ERRORS"] += 1

    def slot_missed(self, time):
        self.advance(time)
        self.counters["SLOT_MISSED"] += 1

    # DSP PORT
    def set_dsp(self, time, ready, stall_after=None):
        self.advance(time)
        self.inputs.append((time, self.head))
        self.dsp_ready = ready
        self.stall_after = stall_after
        self.busy_until = max(self.busy_until, time)

    def words_of(self, number):
        state = self.frame(number)
        if state.state == "lost":
            return [(1, 1, (number & 0xFF) | (1 << 31))]
        user = state.user
        words = [(1, int(len(user) == 0), (number & 0xFF) | (len(user) << 8))]
        for k in range(0, len(user), 4):
            chunk = user[k:k + 4]
            words.append((0, int(k + 4 >= len(user)), sum(b << (8 * j) for j, b in enumerate(chunk))))
        return words

    # STORE BLOCKED BY A MISSING HEAD
    def head_missing(self):
        return self.missing_since is not None and self.frame(self.head).state not in ("good", "merging", "lost",
                                                                                        "delivered")

    def release_blocked(self, time):
        """Every entry held and none receiving or merging: only delivery can free one, so a missing head is
        released at once as lost. A phone copy that passed and waits for its number may be the head's own, so
        it holds the release back until a relay header has named the head."""
        held = all(entry is not None and entry.done for entry in self.entries)
        waiting = any(entry.kind == 0 and entry.done and not entry.named and entry.crc_ok
                      for entry in self.entries if entry is not None)
        if waiting and not self.head_named:
            return
        if held and self.pending_merge is None and self.head_missing():
            self.frame(self.head).state = "lost"
            self.cancel_timers(time)
            self.missing_since = None
            self.next_request = None

    # TIMERS AND DELIVERY
    def update(self, time):
        self.mark_missing(time)
        self.release_blocked(time)

    def mark_missing(self, time):
        """Marks the head missing when the rules say so, and sends its first request."""
        state = self.frame(self.head)
        if self.release_to is not None:
            if self.head == self.release_to:
                self.release_to = None
            elif state.state not in ("good", "merging", "lost", "delivered"):
                state.state = "lost"
                self.missing_since = None
                self.next_request = None
                return
        if self.missing_since is not None or state.state in ("good", "merging", "lost", "delivered"):
            return
        later = self.seen_after is not None and 0 < self.ahead(self.seen_after) < 192
        if state.state == "failed" or state.named or later:
            self.missing_since = time
            self.attempts = 0
            self.timers.append([self.deadline(), self.head, None])
            if self.settings("CTRL") & 16:
                self.request(time)

    def request(self, time):
        self.attempts += 1
        message = (0x8 << 28) | (self.attempts << 8) | self.head
        self.requests.append((time, message, False))
        self.counters["REQUESTS"] += 1
        self.event(time, EV_REQUEST, (self.attempts << 8) | self.head)
        retry = self.settings("TRK_CFG") & 0xF
        self.next_request = time + self.settings("REQ_INTERVAL") * TICK_CYCLES if self.attempts < retry else None
        if self.next_request is not None:
            self.timers.append([self.next_request, self.head, None])

    def deadline(self):
        return self.missing_since + self.settings("DEADLINE") * TICK_CYCLES

    def expiry(self, entry):
        """A held phone copy's age is compared with DEADLINE as it stands, so a write takes effect at once."""
        return entry.stored + self.settings("DEADLINE") * TICK_CYCLES

    def deliverable(self):
        if not self.dsp_ready or (self.stall_after is not None and self.stall_after <= 0):
            return False
        return self.frame(self.head).state in ("good", "lost")

    def next_timer(self):
        times = []
        if self.pending_merge:
            times.append(self.pending_merge[0])
        if self.missing_since is not None:
            times.append(self.deadline())
            if self.next_request is not None and self.settings("CTRL") & 16:
                times.append(self.next_request)
        for entry in self.entries:
            if entry is not None and entry.kind == 0 and entry.done and not entry.named:
                times.append(self.expiry(entry))
        if self.deliverable():
            times.append(max(self.busy_until, self.now))
        return min(times) if times else None

    def advance(self, time):
        while True:
            when = self.next_timer()
            if when is None or when > time:
                break
            self.now = max(self.now, when)
            self.fire(when)
        self.now = max(self.now, time)

    def fire(self, when):
        if self.pending_merge and self.pending_merge[0] == when:
            merge = self.pending_merge
            self.pending_merge = None
            self.merge_done(*merge)
            return
        if self.missing_since is not None:
            if when == self.deadline() and self.frame(self.head).state == "merging":
                # Not released while it is being merged; a failed merge releases it at once
                self.deadline_passed = True
                self.missing_since = None
                self.next_request = None
                return
            if when == self.deadline():
                self.deadline_passed = False
                self.frame(self.head).state = "lost"
                self.missing_since = None
                self.next_request = None
                return
            if self.next_request is not None and when == self.next_request:
                self.request(when)
                return
        for index, entry in enumerate(self.entries):
            if (entry is not None and entry.kind == 0 and entry.done and not entry.named
                    and self.expiry(entry) == when):
                self.entries[index] = None
                return
        self.deliver(when)

    def deliver(self, when):
        number = self.head
        state = self.frame(number)
        words = self.words_of(number)
        time = when + 4
        first = self.partial if self.partial is not None else 0
        for k in range(first, len(words)):
            if self.stall_after is not None:
                if self.stall_after <= 0:
                    self.partial = k
                    self.busy_until = time
                    return
                self.stall_after -= 1
            self.dsp.append((time,) + words[k])
            time += WORD_CYCLES
        self.partial = None
        self.busy_until = time
        self.cancel_timers(time)
        self.missing_since = None
        self.next_request = None
        if state.state == "lost":
            self.counters["FRAMES_LOST"] += 1
            self.irq |= 1
            self.event(time, EV_LOST, number)
        else:
            self.event(time, EV_DELIVERED, number)
            self.entries[state.entry] = None
        state.state = "delivered"
        self.head = (self.head + 1) & 0xFF
        self.head_named = False
        self.frames.pop((self.head + 192) & 0xFF, None)
        self.update(time)

    def cancel_timers(self, time):
        """The head's pending timers stop mattering from `time` on."""
        for timer in self.timers:
            if timer[1] == self.head and timer[2] is None and timer[0] > time:
                timer[2] = time

    def check_margins(self):
        """Refuses a case whose outcome hangs on the exact time of a timer, fired or not."""
        for time, number, cancelled in self.timers:
            for other, frame in self.inputs:
                if cancelled is not None and other > cancelled + MARGIN_CYCLES:
                    continue
                if frame == number and abs(other - time) < MARGIN_CYCLES:
                    raise ValueError(f"frame {number}: a timer at {time:.0f} and stimulus at {other:.0f} are too close")
