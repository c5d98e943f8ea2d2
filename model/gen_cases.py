#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import srx_model as m  # noqa: E402

NOISE_SAMPLES = 1024
FILTER_DELAY = 16

# BENCH COMMANDS
OP_END = 0x00
OP_WAIT = 0x01
OP_WRITE = 0x02
OP_READ = 0x03
OP_SLOT = 0x04
OP_PLAY = 0x05
OP_WAIT_PLAYED = 0x06
OP_MSG = 0x07
OP_WAIT_COUNT = 0x08
OP_DSP = 0x09
OP_RESET_CORE = 0x0B
OP_RESET_RF = 0x0C
OP_MSG_OUT_READY = 0x0D
OP_WAIT_IDLE = 0x0E
OP_RF_PATTERN = 0x0F
OP_IRQ = 0x10
OP_READ_RANGE = 0x11
OP_RF_PULSE = 0x12
OP_CORE_PULSE = 0x13
OP_HEADER = 0xA5

# What WAIT_COUNT counts: event codes 1..14, then side-link messages
COUNT_MESSAGES = 16

# Expected-result tags
TAG_DSP = 0x01
TAG_EVENT = 0x02
TAG_MESSAGE = 0x03
TAG_EPOCH = 0x04
TAG_END = 0xFF

OPTIONAL = 0x40           # an expected result that the interface allows but does not require

DSP_STALL = 0
DSP_READY = 1
DSP_PATTERN = 2
DSP_AFTER_VALID = 3     # ready only in the cycle after valid is seen
DSP_ALTERNATE = 4       # ready every other cycle

# REGISTER MAP: address -> (name, access, reset value, defined bits)
REGISTERS = {
    0x00: ("ID", "RO", 0x4A535258, 0xFFFFFFFF),
    0x01: ("CTRL", "RW", 0x1F, 0x1F),
    0x02: ("STATUS", "RO", 0, 0x3FFFF),
    0x03: ("IRQ_STATUS", "W1C", 0, 0x1F),
    0x04: ("IRQ_ENABLE", "RW", 0, 0x1F),
    0x08: ("SYNC_PHONE_LO", "RW", 0, 0xFFFFFFFF),
    0x09: ("SYNC_PHONE_HI", "RW", 0, 0xFFFFFFFF),
    0x0A: ("SYNC_RELAY_LO", "RW", 0, 0xFFFFFFFF),
    0x0B: ("SYNC_RELAY_HI", "RW", 0, 0xFFFFFFFF),
    0x0C: ("SYNC_CFG", "RW", (1250 << 16) | 6, 0x0FFF003F),
    0x10: ("PHONE_ADDR", "RW", 0, 0xFFFFFFFF),
    0x11: ("RELAY_ADDR", "RW", 0, 0xFFFFFFFF),
    0x12: ("AFH_MAP0", "RW", 0xFFFFFFFF, 0xFFFFFFFF),
    0x13: ("AFH_MAP1", "RW", 0xFFFFFFFF, 0xFFFFFFFF),
    0x14: ("AFH_MAP2", "RW", 0x7FFF, 0x7FFF),
    0x15: ("HOP_LAST", "RO", 0, 0x7F),
    0x18: ("TRK_CFG", "RW", 3, 0xF),
    0x19: ("REQ_INTERVAL", "RW", 144, 0xFFFF),
    0x1A: ("DEADLINE", "RW", 2592, 0xFFFF),
    0x1B: ("FRAME_BASE", "RW", 0, 0xFF),
    0x1C: ("RELAY_ACK", "RO", 0, 0xFFFF),
    0x20: ("PKT_OK", "RO", 0, 0xFFFF),
    0x21: ("PKT_FAIL", "RO", 0, 0xFFFF),
    0x22: ("MERGE_PASS", "RO", 0, 0xFFFF),
    0x23: ("MERGE_FAIL", "RO", 0, 0xFFFF),
    0x24: ("FRAMES_LOST", "RO", 0, 0xFFFF),
    0x25: ("REQUESTS", "RO", 0, 0xFFFF),
    0x26: ("EVENTS_DROPPED", "RO", 0, 0xFFFF),
    0x27: ("SAMPLE_GAPS", "RO", 0, 0xFFFF),
    0x28: ("SLOT_MISSED", "RO", 0, 0xFFFF),
    0x29: ("MSG_ERRORS", "RO", 0, 0xFFFF),
}
ADDRESS = {name: address for address, (name, _, _, _) in REGISTERS.items()}
COUNTER_NAMES = ("PKT_OK", "PKT_FAIL", "MERGE_PASS", "MERGE_FAIL", "FRAMES_LOST", "REQUESTS", "EVENTS_DROPPED",
                 "SAMPLE_GAPS", "SLOT_MISSED", "MSG_ERRORS")

# Another grade's bench runs the base's hop case, which counts core cycles alone, and has no store_newest; the
# receive cases of the held UAPs and the filled search windows are written for the base grade alone
BASE_CASES_ONLY = ("hop", "store_newest", "uap_hold", "search_fill")

PHONE = m.Link(0x9E8B33B1C5A16F27, 0x9E8B33, 0x5A)
RELAY = m.Link(0x4C1D2E3F5A6B7C8D, 0x2D4B71, 0xC3)


def message_answer(frame, available):
    return (0x1 << 28) | ((available & 1) << 8) | (frame & 0xFF)


class Run:
    """One bench run: commands, radio samples and expected results, with the model kept in step."""

    def __init__(self, name, seed, watchdog_cycles, grade):
        self.name = grade.prefix + name
        self.grade = grade
        self.cycles_per_sample = grade.cycles_per_sample
        self.watchdog = watchdog_cycles
        self.commands = []
        self.expected = []
        self.rng = np.random.default_rng(seed)
        self.modulator = m.Modulator(seed=seed)
        self.samples = self.modulator.noise_samples(NOISE_SAMPLES)
        self.segments = {}
        self.time = 200.0
        self.registers = {address: reset for address, (_, _, reset, _) in REGISTERS.items()}
        self.tracker = m.Tracker(self.setting)
        self.hop_last = None
        self.counts = {}
        # Runs of odd seed take phone clocks with CLK[17] set, the top bit of the clock tag
        self.phone_clk = 0x0100000 + ((seed & 1) << 17) + int(self.rng.integers(0, 1 << 14)) * 4
        self.relay_clk = 0x0800000 + int(self.rng.integers(0, 1 << 16)) * 4
        self.extra_counters = {"SLOT_MISSED": 0, "MSG_ERRORS": 0}
        self.figure_done = False
        self.gap_range = None

    def setting(self, name):
        return self.registers[ADDRESS[name]]

    def standing_value(self, address):
        """A register's value once configured: its reset value, or the grade's for the tracker's timers."""
        name, _, reset, _ = REGISTERS[address]
        return {"DEADLINE": self.grade.deadline, "REQ_INTERVAL": self.grade.req_interval}.get(name, reset)

    # COMMAND WORDS
    def command(self, op, value=0):
        self.commands.append((op << 56) | value)

    def wait(self, cycles):
        cycles = int(cycles)
        if cycles > 0:
            self.command(OP_WAIT, cycles)
            self.time += cycles

    def write(self, name_or_address, value):
        address = ADDRESS.get(name_or_address, name_or_address)
        self.command(OP_WRITE, (address << 40) | (value & 0xFFFFFFFF))
        self.time += 7
        entry = REGISTERS.get(address)
        if entry is None:
            return
        _, access, _, bits = entry
        if entry[0] == "DEADLINE":
            self.tracker.advance(self.time)
        if entry[0] == "FRAME_BASE":
            self.tracker.advance(self.time)
            if self.tracker.entries_in_use():
                # Taken only with no entry in use, and otherwise ignored
                return
            self.tracker.head = value & 0xFF
            self.tracker.head_named = False
            self.tracker.frames = {}
            self.tracker.seen_after = None
        if access == "RW":
            self.registers[address] = value & bits
        elif access == "W1C":
            self.tracker.irq &= ~value & 0x1F

    def read(self, name_or_address, expect=None, mask=None):
        address = ADDRESS.get(name_or_address, name_or_address)
        self.tracker.advance(self.time)
        if expect is None:
            expect = self.value_of(address)
        if mask is None:
            mask = REGISTERS[address][3] if address in REGISTERS else 0xFFFFFFFF
        self.command(OP_READ, (address << 40) | (expect & mask))
        self.commands.append(mask)
        self.time += 7

    def value_of(self, address):
        name, access, _, _ = REGISTERS.get(address, (None, None, 0, 0))
        if name is None:
            return 0
        if access in ("RW",):
            return self.registers[address]
        t = self.tracker
        if name == "ID":
            return 0x4A535258
        if name == "STATUS":
            return t.entries_in_use() | (t.head << 8)
        if name == "IRQ_STATUS":
            return t.irq
        if name == "HOP_LAST":
            return self.hop_last
        if name == "RELAY_ACK":
            return t.relay_ack
        if name in ("EVENTS_DROPPED", "SAMPLE_GAPS"):
            return 0
        if name in ("SLOT_MISSED", "MSG_ERRORS"):
            return self.extra_counters[name]
        return t.counters[name]

    def read_range(self, name, low, high):
        self.command(OP_READ_RANGE, (ADDRESS[name] << 40) | low)
        self.commands.append(high)
        self.time += 7

    def sample_burst(self, cycles):
        """Samples in every rf_clk cycle: faster than the core takes them, so the FIFO overflows."""
        self.command(OP_RF_PATTERN, 2)
        self.wait(cycles)
        self.command(OP_RF_PATTERN, 0)
        self.gap_range = (1, int(cycles * self.grade.core_period_ns / 31.25) + 1)
        self.tracker.irq |= 8

    def irq_level(self):
        self.tracker.advance(self.time)
        level = 1 if self.tracker.irq & self.setting("IRQ_ENABLE") else 0
        self.command(OP_IRQ, level)

    # SLOTS AND SAMPLES
    def slot(self, kind, clk, miss=False):
        address = self.setting("RELAY_ADDR" if kind else "PHONE_ADDR") & 0x0FFFFFFF
        address = ((address >> 24 & 0xF) << 24) | (address & 0xFFFFFF)
        channel_map = self.setting("AFH_MAP0") | (self.setting("AFH_MAP1") << 32) | (self.setting("AFH_MAP2") << 64)
        afh = bool(self.setting("CTRL") & 4)
        channel = m.hop_channel(address, clk, afh, channel_map)
        self.command(OP_SLOT, (channel << 48) | (kind << 40) | (clk & 0x0FFFFFFF))
        self.hop_last = channel
        self.time += 2
        if miss:
            self.tracker.slot_missed(self.time)
            self.extra_counters["SLOT_MISSED"] += 1
        return channel

    def segment(self, samples):
        """Place of a copy's samples in the sample file; a copy sent again is stored once."""
        key = id(samples)
        if key not in self.segments:
            # The list is kept with its place, so that its id is not reused by another copy
            self.segments[key] = (len(self.samples), len(samples), samples)
            self.samples.extend(samples)
        return self.segments[key][:2]

    def play(self, samples):
        start, count = self.segment(samples)
        self.command(OP_PLAY, (start << 32) | count)
        self.play_start = self.time
        self.play_count = count
        return self.time

    def wait_played(self, count=0):
        self.command(OP_WAIT_PLAYED, count)
        done = count if count else self.play_count
        self.time = max(self.time, self.play_start + (done + 1) * self.cycles_per_sample + 6)

    def wait_count(self, what, target):
        self.command(OP_WAIT_COUNT, (what << 40) | target)

    # RECEPTION IN THE MODEL
    def sample_time(self, start, index):
        return start + (index + 1) * self.cycles_per_sample + FILTER_DELAY * self.cycles_per_sample + 20

    def receive(self, copy, clk, kind, lead=m.LEAD_SAMPLES, wait=True, miss_at=None, cut=None, model=True):
        """Slot strobe, samples and the model's reading of the copy."""
        self.slot(kind, clk)
        start = self.play(copy.samples)
        if model:
            self.model_copy(copy, clk, kind, start, lead, cut)
        if miss_at is not None:
            self.wait_played(miss_at)
            self.slot(1 - kind, clk + 2, miss=True)
        if wait:
            self.wait_played()
            if model:
                self.wait_received(copy, start, lead)

    def reception_samples(self, copy, lead=m.LEAD_SAMPLES):
        """Samples from the start of a copy to the end of its reception. A phone copy is received up to its
        type's largest payload, which can run past the copy's own samples into the idle noise."""
        packet = copy.packet
        zero = lead + (67 + m.RAMP_SYMBOLS) * 8 + 8
        first = 75 if packet.edr else 59
        symbols = packet.payload_symbols()
        if copy.kind == 0 and copy.header_result == 0:
            maximum = m.maximum_length(packet.ptype, packet.edr)
            symbols = -(-8 * (maximum + 4) // packet.bits_per_symbol)
        return zero + (first + symbols) * 8

    def wait_received(self, copy, start, lead=m.LEAD_SAMPLES, lost=0):
        """The next slot strobe comes no earlier than the packet's slots allow: 40 samples after the last
        symbol that the copy's reception takes, later by any samples lost on the way."""
        end = start + (self.reception_samples(copy, lead) + lost + 40) * self.cycles_per_sample
        self.wait(end - self.time)

    def model_copy(self, copy, clk, kind, start, lead=m.LEAD_SAMPLES, cut=None, rf_gap=0):
        packet = copy.packet
        zero = lead + (67 + m.RAMP_SYMBOLS) * 8 + 8
        header_time = self.sample_time(start, zero + 58 * 8)
        t = self.tracker
        if copy.header_result in (2, 3):
            flags = 4 if copy.header_result == 3 else 0
            t.header_fail(header_time, kind, flags)
            return
        first = 75 if packet.edr else 59
        if copy.header_result == 4:
            symbols = -(-96 // packet.bits_per_symbol)
            t.header_fail(self.sample_time(start, zero + (first + symbols) * 8), kind, 2)
            return
        end = self.sample_time(start, self.reception_samples(copy, lead) + rf_gap)
        index = t.claim(header_time, kind)
        user = copy.user
        if cut is not None:
            crc_ok = False
        else:
            crc_ok = copy.crc_ok
        if kind == 0:
            t.phone_verdict(end, index, crc_ok, (clk >> 2) & 0xFFFF, packet.seqn, len(user),
                            m.maximum_length(packet.ptype, packet.edr))
            self.last_phone_copy = copy
        else:
            merged = None
            if getattr(copy, "merge_with", None) is not None:
                merged = m.check_merge(copy.merge_with, copy, len(user))
            fit = len(user) + m.RELAY_OVERHEAD <= m.maximum_length(packet.ptype, packet.edr)
            t.relay_verdict(end, index, crc_ok, copy.frame, (copy.phone_clk >> 2) & 0xFFFF, len(user), copy.ack,
                            user, merged=merged, fit=fit, seqn=copy.seqn, previous=copy.previous)

    def steady(self, kind, clk, length=1100):
        """A slot whose samples filter to one exact value: with an all-zero sync word at distance 0, the
        access code is found once the hard-bit windows hold no stale bit, and the header reads as zeros."""
        samples, first = m.steady_samples(length)
        self.slot(kind, clk)
        start = self.play(samples)
        link = RELAY if kind else PHONE
        header = m.whitening_bits(clk, 18)
        if m.hec_register(header, link.uap) == 0:
            raise ValueError("a header of zeros on air passes its HEC with this clock")
        zero = first + 8 + 504 + 3
        self.tracker.header_fail(self.sample_time(start, zero + 58 * 8), kind, 0)
        self.wait_played()

    def nothing(self, kind, clk):
        """A slot with no packet: the search window runs out."""
        self.slot(kind, clk)
        window = (self.setting("SYNC_CFG") >> 16) & 0xFFF
        end = self.time + window * 8 * self.cycles_per_sample + 200
        self.tracker.no_sync(end - 150, kind)
        self.wait(end - self.time)

    # SIDE LINK AND DSP
    def message(self, data, count=1):
        self.command(OP_MSG, (count << 32) | (data & 0xFFFFFFFF))
        kind = data >> 28
        for _ in range(count):
            if kind == 0x1:
                self.tracker.answer(self.time + 8, data & 0xFF, (data >> 8) & 1)
            else:
                self.tracker.message_error(self.time + 8)
                self.extra_counters["MSG_ERRORS"] += 1
        self.time += 2

    def dsp(self, mode, stall_after=None):
        self.command(OP_DSP, ((stall_after if stall_after is not None else 0xFFFFFF) << 8) | mode)
        self.tracker.set_dsp(self.time, mode != DSP_STALL, stall_after)

    def wait_requests(self, count):
        """Waits for the `count`-th request of the run, in the model and at the port."""
        t = self.tracker
        count -= self.counts.get(COUNT_MESSAGES, 0)
        step = 256
        limit = self.time + 20_000_000

        def required():
            return [r for r in t.requests if not r[2]]

        while len(required()) < count:
            self.time += step
            t.advance(self.time)
            if self.time > limit:
                raise ValueError("the model sends no such request")
        self.time = max(self.time - step, required()[count - 1][0])
        self.wait_count(COUNT_MESSAGES, count + self.counts.get(COUNT_MESSAGES, 0))
        self.time = max(self.time, required()[count - 1][0] + 4)

    def code_total(self, code):
        """Events of a code in the model so far, as the bench counts them."""
        return self.counts.get(code, 0) + sum(1 for e in self.tracker.events if e[2] == code and not e[-1])

    def wait_code(self, code, count):
        t = self.tracker
        limit = self.time + 20_000_000
        while self.code_total(code) < count:
            self.time += 64
            t.advance(self.time)
            if self.time > limit:
                raise ValueError("the model raises no such event")
        events = [e for e in t.events if e[2] == code and not e[-1]]
        self.time = max(self.time - 64, events[count - 1 - self.counts.get(code, 0)][0])
        self.wait_count(code, count)

    def settle(self, cycles):
        """Lets the model's timers run while the bench waits."""
        self.wait(cycles)
        self.tracker.advance(self.time)

    # RESETS
    def flush_epoch(self):
        t = self.tracker
        t.check_margins()
        for time, first, last, data in t.dsp:
            # The length field of a lost-frame header is not defined
            mask = 0xFFFC00FF if first and data >> 31 else 0xFFFFFFFF
            self.expected.append((TAG_DSP, (first << 1) | last, 0, mask, data))
        t.dsp = []
        for cls in range(5):
            for time, _, code, info, extra, figure, detail_mask, optional in sorted(
                    (e for e in t.events if e[1] == cls), key=lambda e: e[0]):
                mask = (0xF << 16) | detail_mask
                flag = 0x80 if figure and not self.figure_done else 0
                if flag:
                    self.figure_done = True
                if optional:
                    flag |= OPTIONAL
                self.expected.append((TAG_EVENT, cls | flag, extra, mask, (code << 16) | (info & mask & 0xFFFF)))
        for _, _, code, *rest in t.events:
            if not rest[-1]:
                self.counts[code] = self.counts.get(code, 0) + 1
        t.events = []
        for time, message, optional in t.requests:
            self.expected.append((TAG_MESSAGE, OPTIONAL if optional else 0, 0, 0xF0000FFF, message))
        self.counts[COUNT_MESSAGES] = self.counts.get(COUNT_MESSAGES, 0) + sum(1 for r in t.requests if not r[2])
        t.requests = []
        t.timers = []
        t.inputs = []

    def reset_core(self, cycles, results_by=None, test_mode=False):
        """`results_by` is a model time, later than the bench's own, by which the results that come before the
        reset are taken: the bench's reset waits for them itself, so it follows the last one closely. With
        `test_mode` the reset is a pulse in test mode that no clock edge samples, and `cycles` is the time for
        which test mode is held after it; the block runs again from the pulse on."""
        self.tracker.advance(self.time if results_by is None else max(self.time, results_by))
        self.flush_epoch()
        self.expected.append((TAG_EPOCH, 0, 0, 0, 0))
        if test_mode:
            self.command(OP_CORE_PULSE, cycles)
            self.time += cycles + 1
        else:
            self.command(OP_RESET_CORE, cycles)
            self.time += cycles + 3
        self.registers = {address: reset for address, (_, _, reset, _) in REGISTERS.items()}
        self.extra_counters = {"SLOT_MISSED": 0, "MSG_ERRORS": 0}
        self.gap_range = None
        self.hop_last = REGISTERS[ADDRESS["HOP_LAST"]][2]
        self.tracker.reset(self.time)

    def reset_rf(self, cycles):
        self.command(OP_RESET_RF, cycles)
        self.time += (cycles + 5) * 31.25 / self.grade.core_period_ns
        # The first sample written after a radio reset carries the gap flag
        low, high = self.gap_range or (0, 0)
        self.gap_range = (low + 1, high + 1)
        self.tracker.irq |= 8

    def rf_pulse(self, hold=32):
        self.command(OP_RF_PULSE, hold)
        self.time += hold + 3

    # SET-UP AND END
    def configure(self, window=85, retry=3, interval=40, deadline=200, frame_base=0, ctrl=0x1F, irq_enable=0x1F):
        self.write("SYNC_PHONE_LO", PHONE.sync_word & 0xFFFFFFFF)
        self.write("SYNC_PHONE_HI", PHONE.sync_word >> 32)
        self.write("SYNC_RELAY_LO", RELAY.sync_word & 0xFFFFFFFF)
        self.write("SYNC_RELAY_HI", RELAY.sync_word >> 32)
        self.write("PHONE_ADDR", PHONE.register)
        self.write("RELAY_ADDR", RELAY.register)
        self.write("SYNC_CFG", (window << 16) | 6)
        self.write("TRK_CFG", retry)
        self.write("REQ_INTERVAL", interval)
        self.write("DEADLINE", deadline)
        self.write("FRAME_BASE", frame_base)
        self.write("IRQ_ENABLE", irq_enable)
        self.write("CTRL", ctrl)

    def check_counters(self, names=COUNTER_NAMES):
        for name in names:
            if name == "SAMPLE_GAPS" and self.gap_range:
                self.read_range(name, *self.gap_range)
            elif name == "REQUESTS" and self.tracker.optional_requests:
                required = self.tracker.counters["REQUESTS"]
                self.read_range(name, required, required + self.tracker.optional_requests)
            else:
                self.read(name)

    def finish(self, status=True, settle_entries=True, last=True):
        """Runs the timers out and reads the counters and status; `last` ends the run there."""
        self.settle(0)
        t = self.tracker
        # Run the model's timers out, so that the registers read below no longer move
        while True:
            when = t.next_timer()
            if when is None or (not settle_entries and not t.missing_since and not t.pending_merge
                                and not t.deliverable()):
                break
            if when > self.time + 50_000_000:
                raise ValueError("timers never settle")
            self.settle(when - self.time + 16)
        self.command(OP_WAIT_IDLE)
        self.time += 2000
        self.check_counters()
        self.read("IRQ_STATUS")
        self.irq_level()
        if status:
            # A phone copy that no relay header named leaves the entry count open until its deadline
            self.read("STATUS", mask=None if settle_entries else 0x3FF00)
        if not last:
            return
        self.command(OP_END)
        self.flush_epoch()
        self.expected.append((TAG_END, 0, 0, 0, 0))

    # FILES
    def write_files(self, folder):
        prefix = os.path.join(folder, self.name)
        with open(prefix + "_cmd.hex", "w", encoding="ascii") as out:
            out.write(f"// generated by model/gen_cases.py: {self.name} commands\n")
            watchdog = max(self.watchdog, int(2.5 * self.time))
            out.write(f"{(OP_HEADER << 56) | watchdog:016x}\n")
            for word in self.commands:
                out.write(f"{word:016x}\n")
        with open(prefix + "_expect.hex", "w", encoding="ascii") as out:
            out.write(f"// generated by model/gen_cases.py: {self.name} expected results\n")
            for tag, sub, extra, mask, value in self.expected:
                out.write(f"{tag:02x}{sub:02x}{extra:04x}{mask:08x}{value & 0xFFFFFFFF:08x}\n")
        with open(prefix + "_samples.hex", "w", encoding="ascii") as out:
            out.write(f"// generated by model/gen_cases.py: {self.name} radio samples, I and Q\n")
            for i, q in self.samples:
                out.write(f"{i & 0xFF:02x}{q & 0xFF:02x}\n")

    def summary(self):
        words = sum(1 for item in self.expected if item[0] == TAG_DSP)
        events = sum(1 for item in self.expected if item[0] == TAG_EVENT)
        return (f"{self.name}: {len(self.commands)} commands, {len(self.samples)} samples, {words} DSP words, "
                f"{events} events, about {self.time / 1e6:.2f} M core cycles")


# FRAMES
class Frames:
    """Builds the phone and relay copies of numbered frames with their clocks."""

    def __init__(self, run):
        self.run = run

    def user(self, length):
        return bytes(self.run.rng.integers(0, 256, length).tolist())

    def phone(self, user, errors=(), ptype=None, edr=True, seqn=None, header_errors=(), clk=None, advance=4,
              length_error=None, oversized=False):
        run = self.run
        if ptype is None:
            # 8DPSK keeps short copies short; a copy with weak errors uses DQPSK, whose errors stay weak
            ptype = m.TYPE_2DH1 if errors else m.TYPE_3DH1
        if seqn is None:
            self.seqn = 1 - getattr(self, "seqn", 1)
            seqn = self.seqn
        if clk is None:
            clk = run.phone_clk
            run.phone_clk += advance
        copy = m.build_phone(PHONE, clk, user, ptype=ptype, edr=edr, seqn=seqn, errors=errors,
                             header_errors=header_errors, modulator=run.modulator, length_error=length_error,
                             oversized=oversized)
        copy.clk = clk
        return copy

    def weak_phone(self, user, positions, ptype, advance=4):
        """8DPSK phone copy with weak errors. An error turned past its boundary can read strong one sample
        off, so such an error is moved a symbol on until every reading of it stays within 4 of zero."""
        run = self.run
        clk = run.phone_clk
        for attempt in range(8):
            try:
                copy = self.phone(user, errors=weak([position + 3 * attempt for position in positions]),
                                  ptype=ptype, clk=clk)
            except AssertionError:
                continue
            sent = copy.packet.payload
            wrong = [k for k, value in enumerate(copy.soft_by_offset[0]) if (value > 0) != bool(sent[k])]
            if all(abs(copy.soft_by_offset[offset][k]) <= 4 for offset in m.OFFSETS for k in wrong):
                run.phone_clk += advance
                return copy
        raise ValueError("no weak 8DPSK error placement found")

    def relay(self, number, phone_copy, errors=(), ptype=m.TYPE_3DH1, ack=None, header_error=False, clk=None,
              advance=4, user=None, phone_clk=None, length_r_error=None, seqn=None, previous=None):
        """`previous` is the clock tag of the frame before at the primary, None for none known; `seqn` is the
        frame's SEQN, by default that of `phone_copy`."""
        run = self.run
        if seqn is None:
            seqn = phone_copy.packet.seqn if phone_copy is not None else 0
        if clk is None:
            clk = run.relay_clk
            run.relay_clk += advance
        if ack is None:
            ack = int(run.rng.integers(0, 1 << 16))
        if user is None:
            user = phone_copy.user
        if phone_clk is None:
            phone_clk = phone_copy.clk if phone_copy is not None else run.phone_clk + 0x1000
        merging = phone_copy is not None and not phone_copy.crc_ok and phone_copy.header_result == 0 and errors
        for attempt in range(8):
            # A merge must decide every bit with a non-zero sum. An 8DPSK error turned past its boundary can read
            # strong one sample off, so another place, a symbol later, is tried.
            moved = [(position + (0 if strong else 3 * attempt), strong) for position, strong in errors]
            try:
                copy = m.build_relay(RELAY, clk, PHONE, number & 0xFF, phone_clk, ack, user, ptype=ptype,
                                     errors=moved, modulator=run.modulator, header_error=header_error,
                                     length_r_error=length_r_error, seqn=seqn, previous=previous)
            except AssertionError:
                if attempt == 7 or not errors:
                    raise
                continue
            if not merging or header_error:
                break
            try:
                m.check_merge(phone_copy, copy, len(user))
                break
            except AssertionError:
                if attempt == 7:
                    raise
        copy.clk = clk
        copy.frame = number & 0xFF
        copy.phone_clk = phone_clk
        copy.ack = ack
        copy.seqn = seqn
        copy.previous = previous
        copy.merge_with = phone_copy if (phone_copy is not None and not phone_copy.crc_ok
                                         and not copy.crc_ok and phone_copy.header_result == 0) else None
        return copy

    def send(self, copy, **options):
        self.run.receive(copy, copy.clk, copy.kind, **options)


def clock_tag(clk):
    return (clk >> 2) & 0xFFFF


def weak(positions):
    return [(p, False) for p in positions]


def strong(positions):
    return [(p, True) for p in positions]


# RUNS
def run_regs(grade):
    run = Run("regs", 11, 200_000, grade)
    for address in sorted(REGISTERS):
        if REGISTERS[address][0] not in ("HOP_LAST", "RELAY_ACK"):
            run.read(address)
    unmapped = (0x05, 0x06, 0x07, 0x0D, 0x0E, 0x0F, 0x16, 0x17, 0x1D, 0x1E, 0x1F, 0x2A, 0x2F, 0x30, 0x40, 0x7F, 0x80,
                0xC3, 0xFF)
    for address in unmapped:
        run.read(address, 0, 0xFFFFFFFF)

    # Read-write fields hold what was written, within their bits
    for address in sorted(REGISTERS):
        name, access, reset, bits = REGISTERS[address]
        if access != "RW":
            continue
        for value in (0xFFFFFFFF, 0x00000000, 0xA5A5A5A5, 0x5A5A5A5A, 1 << (address % 29)):
            run.write(address, value)
            run.read(address)
        run.write(address, run.standing_value(address))
        run.read(address)

    # Read-only, write-one-to-clear and unmapped addresses ignore writes
    for address in sorted(REGISTERS):
        name, access, _, _ = REGISTERS[address]
        if access in ("RO", "W1C") and name not in ("HOP_LAST", "RELAY_ACK"):
            run.write(address, 0xFFFFFFFF)
            run.read(address)
    for address in unmapped:
        run.write(address, 0xFFFFFFFF)
        run.read(address, 0, 0xFFFFFFFF)
    for address in sorted(REGISTERS):
        if REGISTERS[address][0] not in ("HOP_LAST", "RELAY_ACK"):
            run.read(address)

    # Interrupt enable with no flag set
    run.write("IRQ_ENABLE", 0x1F)
    run.irq_level()
    run.read("IRQ_STATUS")

    # Samples faster than the core takes them overflow the FIFO: gaps, the gap flag, and its clearing
    run.write("IRQ_ENABLE", 0x00)
    run.sample_burst(400)
    run.wait(200)
    run.read_range("SAMPLE_GAPS", *run.gap_range)
    run.read("IRQ_STATUS")
    run.irq_level()
    run.write("IRQ_ENABLE", 0x08)
    run.irq_level()
    run.write("IRQ_STATUS", 0x17)
    run.read("IRQ_STATUS")
    run.write("IRQ_STATUS", 0x08)
    run.read("IRQ_STATUS")
    run.irq_level()
    run.write("IRQ_ENABLE", 0x1F)

    # Side link: unknown types are counted, an ANSWER with a copy changes nothing
    for data in (0x00000000, 0x2000_0105, 0x8000_0101, 0xF123_4567):
        run.message(data)
    run.message(message_answer(0x05, 1), count=3)
    run.wait(40)

    # Slot strobes with reception off, then searches that run out
    run.write("PHONE_ADDR", PHONE.register)
    run.write("RELAY_ADDR", RELAY.register)
    run.write("SYNC_PHONE_LO", PHONE.sync_word & 0xFFFFFFFF)
    run.write("SYNC_PHONE_HI", PHONE.sync_word >> 32)
    run.write("SYNC_RELAY_LO", RELAY.sync_word & 0xFFFFFFFF)
    run.write("SYNC_RELAY_HI", RELAY.sync_word >> 32)
    run.write("CTRL", 0x1E)
    run.slot(0, 0x0123458)
    run.wait(80)
    run.read("HOP_LAST")
    run.write("SYNC_CFG", (20 << 16) | 6)
    run.write("CTRL", 0x1F)
    run.nothing(0, 0x0123460)
    run.nothing(1, 0x0456780)
    run.read("HOP_LAST")

    # An all-zero sync word at distance 0 over samples whose filtered value never moves
    run.write("SYNC_RELAY_LO", 0)
    run.write("SYNC_RELAY_HI", 0)
    run.write("SYNC_CFG", 85 << 16)
    run.steady(1, 0x0456788)
    run.finish()
    return run


def run_hop(grade):
    run = Run("hop", 12, 200_000, grade)
    rng = run.rng
    run.write("CTRL", 0x1A)
    addresses = [PHONE.register, RELAY.register, 0x00000000, 0xFFFFFFFF, 0x6B9E8B33, 0x01000001]
    maps = [(1 << 79) - 1, int(rng.integers(0, 1 << 62)) | (int(rng.integers(0, 1 << 17)) << 62),
            sum(1 << c for c in range(0, 79, 4)), (1 << 78) | (1 << 5), 1 << 40]

    def set_map(channel_map):
        run.write("AFH_MAP0", channel_map & 0xFFFFFFFF)
        run.write("AFH_MAP1", (channel_map >> 32) & 0xFFFFFFFF)
        run.write("AFH_MAP2", (channel_map >> 64) & 0x7FFF)

    for index, address in enumerate(addresses):
        run.write("PHONE_ADDR", address)
        run.write("RELAY_ADDR", addresses[(index + 1) % len(addresses)])
        for afh, channel_map in [(False, maps[0])] + [(True, cm) for cm in maps[1:]]:
            run.write("CTRL", 0x1A | (4 if afh else 0))
            set_map(channel_map)
            for _ in range(3):
                clk = int(rng.integers(0, 1 << 28))
                if rng.integers(0, 2):
                    clk &= ~3
                run.slot(int(rng.integers(0, 2)), clk)
                run.wait(70)
            run.read("HOP_LAST")

    # A strobe during a computation restarts it; only the last is answered
    set_map(maps[1])
    run.write("CTRL", 0x1E)
    for _ in range(4):
        run.slot(0, int(rng.integers(0, 1 << 28)))
        run.slot(1, int(rng.integers(0, 1 << 28)))
        run.wait(70)
    run.read("HOP_LAST")

    # Addresses and map are sampled with the strobe
    clk = 0x0ABCDE4
    run.slot(0, clk)
    run.write("PHONE_ADDR", 0x12345678)
    set_map(maps[2])
    run.wait(70)
    run.read("HOP_LAST")
    run.finish()
    return run


def run_frames(grade):
    run = Run("frames", 13, 200_000, grade)
    fr = Frames(run)
    run.configure(interval=50, deadline=160)
    run.dsp(DSP_PATTERN)
    run.command(OP_MSG_OUT_READY, 2)

    # Frame 0 from its relay copy alone; the copy comes again late
    relay_zero = fr.relay(0, None, user=fr.user(5))
    fr.send(relay_zero)

    # Basic-rate phone copy, with the DSP raising ready only in the cycle after it sees valid
    run.dsp(DSP_AFTER_VALID)
    run.write("CTRL", 0x1D)
    p = fr.phone(fr.user(3), ptype=m.TYPE_DH3, edr=False)
    fr.send(p)
    run.write("CTRL", 0x1F)
    fr.send(fr.relay(1, p, ptype=m.TYPE_3DH1))

    # Header check failure and an unsupported type on the phone link, with ready every other cycle
    run.dsp(DSP_ALTERNATE)
    p = fr.phone(fr.user(2), header_errors=[8])
    fr.send(p)
    fr.send(fr.relay(2, p, phone_clk=p.clk))
    p = fr.phone(fr.user(1), ptype=0b0011)
    fr.send(p)
    fr.send(fr.relay(3, p, phone_clk=p.clk))

    # Empty payload, then a late relay copy of frame 0
    run.dsp(DSP_PATTERN)
    p = fr.phone(b"")
    fr.send(p)
    fr.send(fr.relay(4, p))
    fr.send(relay_zero)

    # A strobe during reception is counted and ignored; a strobe during a search restarts it
    p = fr.phone(fr.user(6))
    fr.send(p, miss_at=1000)
    run.message(0x7000_0000)
    run.message(message_answer(5, 1))
    run.slot(0, run.phone_clk)
    run.wait(120)
    fr.send(fr.relay(5, p))

    # Uneven sample spacing, over a merge
    run.command(OP_RF_PATTERN, 1)
    p = fr.phone(fr.user(8), errors=weak([90]))
    fr.send(p)
    fr.send(fr.relay(6, p, errors=weak([30])))
    run.command(OP_RF_PATTERN, 0)
    run.finish()
    return run

def run_controls(grade):
    run = Run("controls", 14, 200_000, grade)
    fr = Frames(run)
    run.configure(interval=4, deadline=25, retry=5, frame_base=0x40)
    run.dsp(DSP_READY)

    # Merging off: both copies fail and the frame is requested up to the retry limit, then answered as gone
    run.write("CTRL", 0x17)
    p = fr.phone(fr.user(4), errors=weak([21]))
    fr.send(p)
    fr.send(fr.relay(0x40, p, errors=weak([50])))
    run.wait_requests(5)
    run.settle(3.5 * m.TICK_CYCLES)
    run.message(message_answer(0x40, 0))
    run.settle(3000)

    # Requests off: a later frame makes the head missing, and the deadline releases it
    run.write("CTRL", 0x0F)
    run.write("DEADLINE", 8)
    fr.send(fr.relay(0x42, None, user=fr.user(4)))
    run.settle(12 * m.TICK_CYCLES)

    # Reception off: strobes give channels only
    run.write("CTRL", 0x1E)
    p = fr.phone(fr.user(3))
    fr.send(p, model=False)
    run.write("CTRL", 0x1F)
    fr.send(fr.relay(0x43, p))
    run.wait(200)
    run.read("STATUS")
    run.finish()
    return run

def run_reset_core(grade):
    run = Run("reset_core", 15, 200_000, grade)
    fr = Frames(run)
    run.configure(interval=50, deadline=160)
    run.dsp(DSP_PATTERN)
    fr.send(fr.relay(0, None, user=fr.user(4)))

    # The DSP takes three words of frame 1 and stalls
    run.dsp(DSP_READY, stall_after=3)
    fr.send(fr.relay(1, None, user=fr.user(13)))
    run.wait_code(m.EV_RELAY_OK, 2)
    run.settle(400)

    # Frame 3 held behind the missing frame 2, with requests off: the stalled frame 1 may let H move on
    run.write("CTRL", 0x0F)
    user3 = fr.user(5)
    fr.send(fr.relay(0x03, None, user=user3))
    run.settle(400)

    # Core reset in the middle of the next phone packet
    p = fr.phone(fr.user(8), errors=weak([44]))
    run.receive(p, p.clk, 0, wait=False, model=False)
    run.wait_played(1200)
    run.reset_core(40)

    # First cycle after the reset: a register write, then a message and a slot strobe
    run.write("SYNC_PHONE_LO", PHONE.sync_word & 0xFFFFFFFF)
    run.message(0x3000_0000)
    run.slot(0, run.phone_clk + 0x40)
    run.wait_played()
    run.read("SYNC_PHONE_LO")
    run.configure(interval=50, deadline=160, frame_base=0x00)
    run.dsp(DSP_PATTERN)

    # Frames after the reset reuse the numbers delivered before it
    p = fr.phone(fr.user(9), errors=weak([70]))
    fr.send(p)
    fr.send(fr.relay(0x00, p, errors=weak([90])))
    fr.send(fr.relay(0x01, None, user=fr.user(3)))

    # The primary relays frame 3 again and then frame 2: each is delivered once, in order
    fr.send(fr.relay(0x03, None, user=user3))
    fr.send(fr.relay(0x02, None, user=fr.user(6)))
    run.finish(last=False)

    # The reset state: a functional reset from idle, then four more with frame reads in flight
    run.reset_core(4)
    reset_state(run, fr)
    run.finish()
    return run

def reset_state(run, fr):
    """Core resets taken just after the DSP port has stalled, while the reads that refill its buffer are on their
    way from the frame store and RELAY_ACK holds a relay header's value. Two of the four are test-mode pulses
    that no clock edge samples, so that every register must clear on the pulse alone. After each, every register
    reads its reset value before any write, and the next frame goes through the DSP port whole."""
    run.configure(interval=50, deadline=160)
    run.dsp(DSP_READY)
    fr.send(fr.relay(0x00, None, user=fr.user(6)))
    run.read("RELAY_ACK")
    for number, (stall, test_mode) in enumerate(((2, True), (3, False), (5, True), (8, False))):
        if number:
            run.configure(interval=50, deadline=160)
            run.dsp(DSP_READY)
            fr.send(fr.relay(0x00, None, user=fr.user(5 + number)))
        # A 40-byte frame, of which the DSP takes `stall` words. The bench reaches the reset 40 samples before the
        # copy ends, ahead of the relay verdict, and resets once the words have come.
        run.dsp(DSP_READY, stall_after=stall)
        copy = fr.relay(0x01, None, user=fr.user(40))
        fr.send(copy, wait=False)
        run.wait_played(run.segment(copy.samples)[1] - 40)
        run.reset_core(16 if test_mode else 4, results_by=run.time + 100 * run.cycles_per_sample,
                       test_mode=test_mode)
        for address in sorted(REGISTERS):
            run.read(address)
    run.configure(interval=50, deadline=160)
    run.dsp(DSP_READY)
    fr.send(fr.relay(0x00, None, user=fr.user(12)))
    run.read("RELAY_ACK")

def run_reset_rf(grade):
    run = Run("reset_rf", 16, 200_000, grade)
    fr = Frames(run)
    run.configure(interval=50, deadline=160)
    run.dsp(DSP_PATTERN)

    # Radio reset in the payload of a phone copy: the copy fails, the relay copy serves
    p = fr.phone(fr.user(12))
    cut_at = 1350
    for count in range(14, 19):
        cut = p.samples[:cut_at] + p.samples[cut_at + count:]
        seen = m.receive(cut, PHONE.sync_word, PHONE.uap, p.clk, True, search_start=0)
        if not seen.header_ok or seen.crc_ok:
            raise ValueError("a cut copy must keep its header and fail its CRC")
    run.receive(p, p.clk, 0, wait=False, cut=True)
    run.wait_played(cut_at)
    run.reset_rf(64)
    run.wait_played()
    run.wait_received(p, run.play_start, lost=40)
    fr.send(fr.relay(0, p))

    # Radio reset before a packet, whose first sample comes in the first cycle after it
    p = fr.phone(fr.user(5))
    run.slot(0, p.clk)
    run.reset_rf(40)
    start = run.play(p.samples)
    run.model_copy(p, p.clk, 0, start)
    run.wait_played()
    run.wait_received(p, start)
    fr.send(fr.relay(1, p))

    # And once in the idle gap, with traffic after it
    run.wait(300)
    run.reset_rf(24)

    # A pulse in test mode, which no clock edge sees: only the radio reset chain is cleared, and no gap counts
    run.wait(300)
    run.rf_pulse()
    run.wait(3000)
    fr.send(fr.relay(2, None, user=fr.user(6)))
    run.finish()
    return run

def run_lost_frame(grade):
    run = Run("lost_frame", 17, 200_000, grade)
    fr = Frames(run)
    run.configure(interval=60, deadline=150, retry=3)
    run.dsp(DSP_READY)
    fr.send(fr.relay(0, None, user=fr.user(3)))
    run.wait_code(m.EV_DELIVERED, 1)
    run.dsp(DSP_STALL)

    # Frame 1 is missing on both links; later frames fill the store while the DSP stalls. Frame 5 is
    # merged from entries 3 and 4, and frame 6's phone copy is bound in entry 4.
    run.relay_clk += 4
    for number in range(2, 9):
        if number == 5:
            p = fr.phone(fr.user(7), errors=weak([40]))
            fr.send(p)
            fr.send(fr.relay(5, p, errors=weak([70])))
        elif number == 6:
            p = fr.phone(fr.user(2))
            fr.send(p)
            fr.send(fr.relay(6, p))
        else:
            fr.send(fr.relay(number, None, user=fr.user(number % 4 + 1)))

    # The last entry takes a phone copy; its relay copy finds no entry and still binds it
    p = fr.phone(fr.user(5))
    fr.send(p)
    fr.send(fr.relay(9, p))
    # With the DSP stalled the interface does not fix whether H has passed the frame waiting at the port
    run.read("STATUS", mask=0x300FF)
    late = {}
    late[10] = fr.relay(10, None, user=fr.user(3))
    fr.send(late[10])
    p = fr.phone(fr.user(4))
    fr.send(p)
    late[11] = fr.relay(11, p)
    fr.send(late[11])
    run.read("STATUS", mask=0x300FF)
    run.read("IRQ_STATUS", mask=0x1E)
    run.write("FRAME_BASE", 0x30)

    # The DSP resumes: the lost-frame marker, then frames 2 to 9 in order
    run.dsp(DSP_PATTERN)
    run.wait_code(m.EV_DELIVERED, 9)
    requests = 3
    for number in (10, 11):
        requests += 1
        run.wait_requests(requests)
        fr.send(fr.relay(number, None, user=late[number].user, phone_clk=late[number].phone_clk))

    # One-slot frames with the design's deadline: more frames than entries arrive while H is missing
    run.write("DEADLINE", grade.deadline)
    run.write("REQ_INTERVAL", 4000)
    store_blocked_by_head(run, fr, 12, recover=False)
    store_blocked_by_head(run, fr, 21, recover=True, request=requests + 2)
    store_held_by_passed_copy(run, fr, 29, request=requests + 3)
    # Waiting out the deadline adds 22.5 ms to the run, so only a grade whose DEADLINE is not the reset value
    # takes it
    if grade.deadline != REGISTERS[ADDRESS["DEADLINE"]][2]:
        head_past_deadline(run, fr, 37, request=requests + 4)
    run.finish()
    return run


def relay_only(run, fr, number):
    """A one-byte relay copy naming a clock tag of its own, whose phone copy is not sent."""
    copy = fr.relay(number, None, user=fr.user(1), phone_clk=run.phone_clk)
    run.phone_clk += 4
    return copy


def store_blocked_by_head(run, fr, missing, recover, request=None):
    """Frame `missing` lost on both links while one-slot frames fill the store. Either the relay copy of the
    eighth frame takes the last entry and the full store releases H as lost at once, or the phone copy that
    would take it is checked, not kept, and the requested relay copy of H takes it."""
    run.phone_clk += 4
    lost_copy = relay_only(run, fr, missing)
    for number in range(missing + 1, missing + 8):
        fr.send(relay_only(run, fr, number))
    if recover:
        fr.send(fr.phone(fr.user(1), ptype=m.TYPE_2DH1))
        run.wait_requests(request)
        fr.send(lost_copy)
        return
    fr.send(relay_only(run, fr, missing + 8))


def store_held_by_passed_copy(run, fr, missing, request):
    """Frame `missing` passes at the phone and its relay copy is not heard, so it waits for its number while
    relay copies of the next seven frames fill the store. It may be H's own copy, so H is not released at
    once: the requested relay copy finds no entry, binds it, and H is delivered from it."""
    held = fr.phone(fr.user(3))
    fr.send(held)
    for number in range(missing + 1, missing + 8):
        fr.send(relay_only(run, fr, number))
    run.read("STATUS", mask=0xFF)
    run.wait_requests(request)
    fr.send(fr.relay(missing, held))


def head_past_deadline(run, fr, missing, request):
    """Frame `missing` lost on both links and made missing by the relay copy of the next. It is requested at
    the grade's interval up to the retry limit, no answer comes, and the grade's DEADLINE releases it as lost;
    the next frame follows it to the DSP."""
    run.write("REQ_INTERVAL", run.grade.req_interval)
    run.phone_clk += 4
    fr.send(relay_only(run, fr, missing + 1))
    run.wait_requests(request + run.setting("TRK_CFG") - 1)
    run.wait_code(m.EV_LOST, run.code_total(m.EV_LOST) + 1)


def run_store_newest(grade):
    # Not among the bench's runs: its expected results assume that a phone copy may take the last free entry
    # while H is missing, which the tracker does not do. Frame 0 is lost on both links, relay copies of 1 to 7
    # take seven entries, and the phone copy of 8 passes. Kept, it would give frame 8 when its relay copy
    # fails; the tracker keeps that entry for a relay copy and raises STORE_FULL.
    run = Run("store_newest", 23, 200_000, grade)
    fr = Frames(run)
    run.tracker.reserve_last = False
    run.configure(interval=4000, deadline=2592)
    run.dsp(DSP_READY)
    for number in range(1, 8):
        fr.send(relay_only(run, fr, number))
    p = fr.phone(fr.user(4))
    fr.send(p)
    fr.send(fr.relay(8, p, errors=weak([30])))
    run.wait_code(m.EV_DELIVERED, 8)
    run.finish()
    return run


def run_relay_header(grade):
    run = Run("relay_header", 18, 200_000, grade)
    fr = Frames(run)
    run.configure(interval=50, deadline=160)
    run.dsp(DSP_PATTERN)

    # Relay header and payload both corrupted: no merge, the frame is requested. The relay copy of frame 1
    # reads LENGTH_R wrong over a good payload, so it fails while its phone copy gives the frame.
    p = fr.phone(fr.user(6), errors=weak([30, 61]))
    fr.send(p)
    fr.send(fr.relay(0, p, errors=weak([44, 72]), header_error=True))
    p2 = fr.phone(fr.user(4))
    fr.send(p2)
    fr.send(fr.relay(1, p2, length_r_error=4))
    run.wait_requests(1)
    fr.send(fr.relay(0, p))

    # Relay header corrupted over a good payload, with a good phone copy held
    p = fr.phone(fr.user(4))
    fr.send(p)
    fr.send(fr.relay(2, p, header_error=True))
    fr.send(fr.relay(3, None, user=fr.user(3)))
    run.wait_requests(2)
    fr.send(fr.relay(2, p))

    # A relay copy of frame 2 again, with 70 bytes in 3-DH1, so that L + 16 is above the type's maximum:
    # the copy fails (PKT_FAIL), its reception ends at that maximum, and it is a duplicate
    fr.send(fr.relay(2, None, user=fr.user(70), phone_clk=p.clk))

    # A 60-byte payload sent in 2-DH1, whose maximum is 54: the phone copy fails, cut at 54 bytes, and its
    # failed relay copy in 3-DH1 must not merge with it, since L is above the phone copy type's maximum
    p = fr.phone(fr.user(60), ptype=m.TYPE_2DH1, oversized=True)
    fr.send(p)
    fr.send(fr.relay(4, p, errors=weak([100, 300])))
    run.wait_requests(3)
    fr.send(fr.relay(4, p))
    run.finish()
    return run

def run_rmw_collision(grade):
    run = Run("rmw_collision", 19, 200_000, grade)
    fr = Frames(run)
    run.configure(interval=50, deadline=160, frame_base=0x40)
    run.dsp(DSP_PATTERN)

    def merge_with_answers(number, lead, answers, errors=((35, 70), (50, 90)), length=8):
        """A merge, with side-link answers offered from `lead` cycles before its verdict."""
        p = fr.phone(fr.user(length), errors=weak(errors[0]))
        fr.send(p)
        fr.send(fr.relay(number, p, errors=weak(errors[1])))
        run.wait_code(m.EV_MERGE_START, run.code_total(m.EV_MERGE_START))
        run.wait(max(0, m.merge_cycles(length) - lead))
        for frame, count in answers:
            run.message(message_answer(frame, 1), count=count)

    # Answers for the frame whose merge verdict is written, from two offsets
    merge_with_answers(0x40, 8, [(0x40, 16)])
    merge_with_answers(0x41, 0, [(0x41, 8)])

    # Answers for the frame whose relay verdict is written
    relay = fr.relay(0x42, None, user=fr.user(4))
    run.receive(relay, relay.clk, 1, wait=False)
    run.wait_played(len(relay.samples) - 10)
    run.message(message_answer(0x42, 1), count=40)
    run.wait_played()

    # Answers for the frame being delivered, from its relay copy alone
    fr.send(fr.relay(0x43, None, user=fr.user(32), ptype=m.TYPE_3DH3, advance=8))
    run.message(message_answer(0x43, 1), count=30)

    # A failed merge, its request answered twice back to back
    p = fr.phone(fr.user(6), errors=strong([61]))
    fr.send(p)
    fr.send(fr.relay(0x44, p, errors=strong([61]), ptype=m.TYPE_2DH1))
    run.wait_requests(1)
    run.message(message_answer(0x44, 0), count=2)

    # A merge whose relay copy comes again while the frame waits
    run.dsp(DSP_STALL)
    p = fr.phone(fr.user(8), errors=weak([80]))
    fr.send(p)
    relay = fr.relay(0x45, p, errors=weak([44]))
    fr.send(relay)
    fr.send(relay)

    # With 0x45 waiting: the merge verdict of 0x46, answers for 0x45, 0x46 and 0x06 (the row of
    # 0x46), and the delivery of 0x45 all meet in the status table
    p = fr.phone(fr.user(12), errors=weak([60]))
    fr.send(p)
    fr.send(fr.relay(0x46, p, errors=weak([110])))
    run.wait_code(m.EV_MERGE_START, run.code_total(m.EV_MERGE_START))
    run.dsp(DSP_READY)
    run.wait(max(0, m.merge_cycles(12) - 12))
    for frame in (0x45, 0x06, 0x46, 0x06, 0x45):
        run.message(message_answer(frame, 1), count=3)
    run.finish()
    return run


def run_workload(grade):
    run = Run("workload", 20, 200_000, grade)
    fr = Frames(run)
    # One request a frame, soon after it is missing, so that no retry falls in the long 3-DH5 relay copy
    run.configure(interval=20, deadline=1000, frame_base=0xFE, retry=1)
    run.dsp(DSP_PATTERN)
    run.command(OP_MSG_OUT_READY, 2)

    # Frames 0xFE and 0xFF fail on both links with a wrong LENGTH bit in their phone copies. 0xFE is 679 bytes
    # in 2-DH5 and reads 167. 0xFF is 60 bytes in 2-DH3 and reads 572, above the type's maximum, with its relay
    # copy right after the slots of the 2-DH3 packet. 0xFF is named first, so 0xFE is missing when its relay
    # copy comes.
    p_fe = fr.phone(fr.user(679), ptype=m.TYPE_2DH5, length_error=512, advance=12)
    fr.send(p_fe)
    p_ff = fr.phone(fr.user(60), ptype=m.TYPE_2DH3, length_error=512, advance=8)
    fr.send(p_ff)
    fr.send(fr.relay(0xFF, p_ff, ptype=m.TYPE_3DH1, errors=weak([100, 301])))
    run.wait_requests(1)
    fr.send(fr.relay(0xFE, p_fe, ptype=m.TYPE_3DH5, errors=weak([1000, 4001, 5300]), advance=12))

    # The deadline of the missing head runs out during its merge, which must not release it
    run.wait_code(m.EV_MERGE_START, 2)
    run.write("DEADLINE", 1)
    run.wait_code(m.EV_DELIVERED, 2)
    run.write("DEADLINE", 1000)

    # Shorter frames: a failing phone copy, a relay copy the primary missed, a short merge
    p = fr.phone(fr.user(20), errors=weak([97]))
    fr.send(p)
    fr.send(fr.relay(0x00, p))
    held = fr.phone(fr.user(24), ptype=m.TYPE_2DH1)
    fr.send(held)
    run.relay_clk += 4
    p = fr.phone(fr.user(16), errors=weak([75]))
    fr.send(p)
    fr.send(fr.relay(0x02, p, ptype=m.TYPE_3DH1, errors=weak([120])))
    run.wait_requests(2)
    fr.send(fr.relay(0x01, held, ptype=m.TYPE_3DH3, advance=8))
    run.finish()
    return run

def run_models(grade):
    run = Run("models", 21, 200_000, grade)
    fr = Frames(run)
    # Long request interval: a frame waiting at a stalled DSP port may let the block request the next one early
    run.configure(interval=200, deadline=400, frame_base=0x02)
    run.dsp(DSP_READY)
    requests = 0

    def answer_request(number, available=0):
        nonlocal requests
        requests += 1
        run.wait_requests(requests)
        run.message(message_answer(number, available))

    # S1: a relay copy comes again for a frame that is good and not yet delivered
    run.dsp(DSP_STALL)
    p2 = fr.phone(fr.user(4))
    fr.send(p2)
    t3 = run.phone_clk
    run.phone_clk += 4
    fr.send(fr.relay(0x03, None, user=fr.user(4), errors=weak([40]), phone_clk=t3))
    requests += 1
    run.wait_requests(requests)
    run.message(message_answer(0x02, 1))
    relay = fr.relay(0x02, p2, errors=weak([50]))
    fr.send(relay)
    fr.send(relay)
    p4 = fr.phone(fr.user(3))
    fr.send(p4)
    fr.send(fr.relay(0x04, p4))
    run.dsp(DSP_READY)
    answer_request(0x03)

    # S2: an ANSWER without a copy after the frame became good changes nothing
    t5 = run.phone_clk
    t6 = t5 + 4
    run.phone_clk += 8
    user5 = fr.user(3)
    fr.send(fr.relay(0x06, None, user=fr.user(3), errors=weak([30]), phone_clk=t6))
    requests += 1
    run.wait_requests(requests)
    run.dsp(DSP_STALL)
    fr.send(fr.relay(0x05, None, user=user5, phone_clk=t5))
    run.message(message_answer(0x05, 0))
    run.wait(100)
    run.dsp(DSP_READY)
    answer_request(0x06)

    # S8: after a phone slot with nothing heard, a new frame with the SEQN of the one before is a duplicate
    p7 = fr.phone(fr.user(3))
    fr.send(p7)
    t8 = run.phone_clk
    run.nothing(0, t8)
    run.phone_clk += 4
    user9 = fr.user(3)
    p9 = fr.phone(user9, seqn=p7.packet.seqn)
    fr.send(p9)
    fr.send(fr.relay(0x07, p7))
    fr.send(fr.relay(0x08, None, user=fr.user(3), phone_clk=t8))
    fr.send(fr.relay(0x09, None, user=user9, phone_clk=p9.clk))

    # S9: the primary relays the phone's retransmission, so the passed first copy is never bound
    user10 = fr.user(4)
    p10 = fr.phone(user10)
    fr.send(p10)
    again = fr.phone(user10, seqn=p10.packet.seqn)
    fr.send(again)
    fr.send(fr.relay(0x0A, None, user=user10, errors=weak([36]), phone_clk=again.clk))
    requests += 1
    run.wait_requests(requests)
    fr.send(fr.relay(0x0A, None, user=user10, phone_clk=again.clk))

    # S4: a relay copy far ahead of H releases everything before it at once
    user51 = fr.user(3)
    fr.send(fr.relay(0x51, None, user=user51))
    requests += 1
    run.wait_requests(requests)
    fr.send(fr.relay(0x51, None, user=user51))

    # S6: frame 0x07 comes round again after 0x47, 0x87 and 0xC7 were lost; its row must not say delivered
    fr.send(fr.relay(0xC8, None, user=fr.user(3)))
    answer_request(0xC8)
    fr.send(fr.relay(0x07, None, user=fr.user(3)))
    for number in range(0xC9, 0x107):
        # The DSP and the primary raise ready only in the cycle after valid, then every other cycle
        if number == 0xC9:
            run.dsp(DSP_AFTER_VALID)
            run.command(OP_MSG_OUT_READY, DSP_AFTER_VALID)
        elif number == 0xE8:
            run.dsp(DSP_ALTERNATE)
            run.command(OP_MSG_OUT_READY, DSP_ALTERNATE)
        answer_request(number & 0xFF)

    # A fade hides phone copies 0x09 and 0x0A and relay copies 0x09 to 0x0B. Phone copy 0x0B passes with the
    # SEQN of 0x09, and waits for a relay header that names its clock.
    p8 = fr.phone(fr.user(3), seqn=0)
    fr.send(p8)
    fr.send(fr.relay(0x08, p8))
    hidden = [run.phone_clk, run.phone_clk + 4]
    run.phone_clk += 8
    p11 = fr.phone(fr.user(4), seqn=1)
    fr.send(p11)
    fr.send(fr.relay(0x0C, None, user=fr.user(2), phone_clk=run.phone_clk))
    run.phone_clk += 4
    for number, clock in ((0x09, hidden[0]), (0x0A, hidden[1])):
        requests += 1
        run.wait_requests(requests)
        run.message(message_answer(number, 1))
        fr.send(fr.relay(number, None, user=fr.user(3), phone_clk=clock))
    requests += 1
    run.wait_requests(requests)
    run.message(message_answer(0x0B, 1))
    fr.send(fr.relay(0x0B, p11, errors=weak([40])))
    run.finish(settle_entries=False)
    return run


def run_deadline_race(grade):
    # Phone copies stored while the deadline sweep takes their entry's age:
    # each must be held for DEADLINE ticks, not freed on its entry's old stamp.
    run = Run("deadline_race", 31, 200_000, grade)
    fr = Frames(run)
    run.configure(interval=50, deadline=200, frame_base=0x0B)
    run.dsp(DSP_READY)

    # The secondary keeps the phone's first copy of 0x0B (clock A). The primary takes only the repeat at the
    # next clock, which the secondary misses. The relay header names that clock, the SEQN of 0x0B and the clock
    # at which the primary took 0x0A, so copy A is bound and gives 0x0B, with no request, although the relay
    # copy fails.
    first = fr.phone(fr.user(4))
    fr.send(first)
    repeat = run.phone_clk
    run.phone_clk += 4
    fr.send(fr.relay(0x0B, first, errors=weak([40]), phone_clk=repeat, previous=clock_tag(first.clk - 4)))
    run.wait_code(m.EV_DELIVERED, 1)
    run.read("STATUS", mask=0xFF)

    # The primary takes 0x0C unheard here and the phone repeats it. Between the clocks that 0x0D's relay header
    # gives, that repeat (SEQN of 0x0C) is held beside two copies of 0x0D, a failed one and one that passed.
    # Both of those are bound: the one that passed gives 0x0D and the failed one is freed. The repeat stays
    # held until the shorter deadline below frees it by its age.
    user12 = fr.user(5)
    taken12 = run.phone_clk
    run.phone_clk += 4
    seqn12 = 1 - first.packet.seqn
    fr.send(fr.relay(0x0C, None, user=user12, phone_clk=taken12, seqn=seqn12, previous=clock_tag(repeat)))
    fr.send(fr.phone(user12, seqn=seqn12))
    user13 = fr.user(3)
    fr.send(fr.phone(user13, errors=weak([30]), seqn=first.packet.seqn))
    copy13 = fr.phone(user13, seqn=first.packet.seqn)
    fr.send(copy13)
    taken13 = run.phone_clk
    run.phone_clk += 4
    fr.send(fr.relay(0x0D, copy13, errors=weak([40]), phone_clk=taken13, previous=clock_tag(taken12)))
    run.wait_code(m.EV_DELIVERED, 3)
    run.read("STATUS", mask=0xFF)

    # A phone copy takes 378 us to its type's maximum, about 44 ticks at 8.474 ns and 49 at 7.5 ns, so with a
    # deadline of 60 two are held at a time, and every later copy goes into an entry whose stamp is older than
    # the deadline
    run.write("DEADLINE", 60)
    for length in range(1, 9):
        fr.send(fr.phone(fr.user(length)))
        run.wait(300)
        run.read("STATUS", mask=0xFF)
    run.finish(settle_entries=True)
    return run


def run_uap_hold(grade):
    # Slot settings, the addresses among them, are sampled at lc_slot_start and hold for that slot (Interface,
    # Where requests meet). Each address is written during a slot with its LAP kept and its UAP changed, and
    # written back before the next strobe; every copy is expected as it was sent, under the link's own UAP.
    run = Run("uap_hold", 32, 200_000, grade)
    fr = Frames(run)
    run.configure(interval=50, deadline=160)
    run.dsp(DSP_READY)
    phone_other = PHONE.register ^ (0x5A << 24)
    relay_other = RELAY.register ^ (0x5A << 24)

    # PHONE_ADDR written 20 cycles after the strobe, before the copy's first sample has passed the filter
    p = fr.phone(fr.user(40), ptype=m.TYPE_2DH1)
    strobe = run.time
    run.receive(p, p.clk, 0, wait=False)
    write_in_slot(run, p, "PHONE_ADDR", phone_other, strobe + 20, before=run.sample_time(run.play_start, 0))
    fr.send(fr.relay(0, p))

    # PHONE_ADDR written in the middle of the header, after the access code was found and before the payload's
    # CRC register is loaded
    p = fr.phone(fr.user(40), ptype=m.TYPE_2DH1)
    run.receive(p, p.clk, 0, wait=False)
    header = run.sample_time(run.play_start, header_sample(p) - 27 * 8)
    write_in_slot(run, p, "PHONE_ADDR", phone_other, header)
    fr.send(fr.relay(1, p))

    # RELAY_ADDR written 20 cycles after the strobe of a relay copy of a new frame in 2-DH5
    relay = fr.relay(2, None, user=fr.user(100), ptype=m.TYPE_2DH5)
    strobe = run.time
    run.receive(relay, relay.clk, 1, wait=False)
    write_in_slot(run, relay, "RELAY_ADDR", relay_other, strobe + 20,
                  before=run.sample_time(run.play_start, 0))

    # A phone copy that fails its CRC, PHONE_ADDR written before the relay slot, and a relay copy that fails:
    # the relay copy is checked under its own slot's UAP, the merge under the phone copy's, and passes
    p = fr.phone(fr.user(8), errors=weak([90]))
    fr.send(p)
    run.write("PHONE_ADDR", phone_other)
    relay = fr.relay(3, p, errors=weak([30]))
    if relay.merge_with is None or not m.check_merge(p, relay, len(p.user)):
        raise ValueError("the copies of frame 3 must merge and pass")
    fr.send(relay)
    run.wait_code(m.EV_MERGE_PASS, 1)
    run.write("PHONE_ADDR", PHONE.register)
    run.read("PHONE_ADDR")
    run.read("RELAY_ADDR")
    run.finish()
    return run


def header_sample(copy, lead=m.LEAD_SAMPLES):
    """Sample of a copy's last header symbol, where the model takes its header verdict."""
    return lead + (67 + m.RAMP_SYMBOLS) * 8 + 8 + 58 * 8


def write_in_slot(run, copy, name, value, at, before=None):
    """Writes register `name` at model time `at` during the reception of `copy`, whose strobe and samples were
    just given, and writes back its value once the reception is over, before the next strobe. The write must
    fall after the strobe and before the copy's verdict, and before `before` when that is given."""
    start = run.play_start
    end = run.sample_time(start, run.reception_samples(copy))
    latest = end if before is None else min(end, before)
    if not run.time <= at or at + 7 >= latest:
        raise ValueError(f"a write of {name} at {at:.0f} does not fall within {run.time:.0f} to {latest:.0f}")
    standing = run.setting(name)
    run.wait(at - run.time)
    run.write(name, value)
    run.wait_played()
    run.wait_received(copy, start)
    run.write(name, standing)


def run_search_fill(grade):
    # A phase is compared only once its window holds 64 bits taken in the search (Plan, Receive path, Access
    # code). The phone sync word lies seven bits from all zeros, its ones in the newest seven symbols, and each
    # search runs over a steady signal whose hard bits are all zero once its first samples have passed the
    # filter. Those first samples meet the filter's samples from before the strobe and give a few ones: a
    # window that holds 64 bits of the search has them at its oldest end and is at least seven bits from the
    # word, while a window compared earlier holds them at its newest end, under the word's ones, within six.
    run = Run("search_fill", 33, 200_000, grade)
    word = sum(1 << j for j in range(57, 64))
    window = 300
    run.write("SYNC_PHONE_LO", word & 0xFFFFFFFF)
    run.write("SYNC_PHONE_HI", word >> 32)
    run.write("SYNC_CFG", (window << 16) | 6)
    samples, first = m.steady_samples(window * 8 + 200)
    # A bit taken at sample s of the search lies in symbol s // 8 of the first windows compared, at the oldest
    # end, and only moves out from there
    if min(j for j in range(64) if word >> j & 1) <= (first + 16) // 8:
        raise ValueError("a one of the sync word meets the bits of the steady signal's first samples")
    clk = run.phone_clk
    for _ in range(24):
        # A find would read a header of zeros on air, which must fail its HEC
        while m.hec_register(m.whitening_bits(clk, 18), run.setting("PHONE_ADDR") >> 24) == 0:
            clk += 4
        run.slot(0, clk)
        start = run.play(samples)
        end = start + window * 8 * run.cycles_per_sample + 200
        if end + 32 >= start + len(samples) * run.cycles_per_sample:
            raise ValueError("the steady samples end before the search")
        run.tracker.no_sync(end - 150, 0)
        # The next strobe comes a few thousand cycles after the search has ended
        run.wait(end - run.time + int(run.rng.integers(2000, 6000)))
        clk += 4
    run.wait_played()

    # After a core reset the sync word is zero and the hard-bit windows are cleared: a strobe on the idle noise
    # must run its window of 1250 symbols out. Every window of the noise, which the bench plays in a loop, holds
    # ones enough.
    d = m.differences(m.phases(run.samples[:NOISE_SAMPLES] * 3))
    fewest = min(int(np.sum(d[n - 504:n + 1:8] > 0)) for n in range(2 * NOISE_SAMPLES, 3 * NOISE_SAMPLES))
    if fewest < 16:
        raise ValueError(f"a window of the idle noise holds only {fewest} ones")
    run.reset_core(40)
    run.nothing(0, clk)
    run.finish()
    return run


def main():
    parser = argparse.ArgumentParser(description="Writes the bench's cases.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--grade", choices=sorted(m.GRADES), default=m.BASE_GRADE.name,
                        help="speed grade by its core clock in MHz; cases of another grade than the base carry "
                             "its prefix")
    args = parser.parse_args()
    grade = m.GRADES[args.grade]
    os.makedirs(args.out, exist_ok=True)
    builders = {name[4:]: fn for name, fn in globals().items() if name.startswith("run_") and callable(fn)}
    names = args.only or [name for name in builders if grade is m.BASE_GRADE or name not in BASE_CASES_ONLY]
    for name in names:
        run = builders[name](grade)
        run.write_files(args.out)
        print(run.summary())


if __name__ == "__main__":
    main()
