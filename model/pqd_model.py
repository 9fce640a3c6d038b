from dataclasses import dataclass, field
from typing import NamedTuple

import e4m3

SLICES = 8
BANKS = 4
CODEWORDS = 256
LAYOUTS = 4
WEIGHTS = 32
COUNTER_MODULUS = 1 << 16

USER_RECORD = 0b00
USER_PAYLOAD = 0b01
USER_BAD = 0b10
USER_HEADER = 0b11

OPCODE_CODEBOOK = 1
OPCODE_LAYOUT = 2

ALL_ONES_KEEP = 0xFF


class Beat(NamedTuple):
    tdata: int
    tkeep: int
    tlast: int
    tuser: int


class Record(NamedTuple):
    indices: tuple
    scale: int
    patch_position: int
    patch_value: int
    patch_enable: int
    layout: int


class Header(NamedTuple):
    opcode: int
    mask: int
    target: int
    start: int
    count: int


def field_bits(word, low, width):
    return word >> low & ((1 << width) - 1)


def lane_word(tdata, lane):
    return field_bits(tdata, 64 * lane, 64)


def lane_keep(tkeep, lane):
    return field_bits(tkeep, 8 * lane, 8)


def parse_record(word):
    return Record(
        indices=tuple(field_bits(word, 8 * bank, 8) for bank in range(BANKS)),
        scale=field_bits(word, 32, 8),
        patch_position=field_bits(word, 40, 5),
        patch_value=field_bits(word, 45, 8),
        patch_enable=field_bits(word, 53, 1),
        layout=field_bits(word, 54, 2),
    )


def parse_header(word):
    return Header(
        opcode=field_bits(word, 0, 4),
        mask=field_bits(word, 8, 8),
        target=field_bits(word, 16, 2),
        start=field_bits(word, 24, 8),
        count=field_bits(word, 32, 9),
    )


def header_fault(header):
    if header.opcode not in (OPCODE_CODEBOOK, OPCODE_LAYOUT):
        return "unknown opcode"
    if header.count == 0:
        return "count of zero"
    if header.opcode == OPCODE_CODEBOOK and header.start + header.count > CODEWORDS:
        return "codebook words past address 255"
    if header.opcode == OPCODE_LAYOUT and header.start != 0:
        return "layout start not zero"
    if header.opcode == OPCODE_LAYOUT and header.count != 4:
        return "layout count not four"
    return None


class Slice:
    def __init__(self):
        # None marks undefined contents, since the banks and the layout table take no reset
        self.codebooks = [[None] * CODEWORDS for _ in range(BANKS)]
        self.layouts = [None] * LAYOUTS
        self.staged = [None] * 3
        self.tiles = []
        self.reset_points = []

    def write_codeword(self, bank, address, word):
        self.codebooks[bank][address] = word

    def write_layout_word(self, layout, index, word):
        selects = [field_bits(word, 5 * m, 5) for m in range(8)]
        if index == 0:
            self.staged = [selects, None, None]
        elif index < 3:
            self.staged[index] = selects
        else:
            if None in self.staged:
                raise ValueError("layout word 3 arrived without words 0 to 2 staged")
            self.layouts[layout] = self.staged[0] + self.staged[1] + self.staged[2] + selects
            self.staged = [None] * 3

    def weights(self, record):
        weights = []
        for i in range(WEIGHTS):
            word = self.codebooks[i // 8][record.indices[i // 8]]
            if word is None:
                weights.append(None)
                continue
            weight = field_bits(word, 8 * (i % 8), 8)
            weights.append(e4m3.product(weight, record.scale))

        if record.patch_enable:
            weights[record.patch_position] = record.patch_value
        return weights

    def decode(self, word):
        record = parse_record(word)
        selects = self.layouts[record.layout]
        if selects is None:
            return None

        weights = self.weights(record)
        tile = 0
        for j in range(WEIGHTS):
            byte = weights[selects[j]]
            if byte is None:
                return None
            tile |= byte << (8 * j)
        return tile

    def accept_record(self, word):
        self.tiles.append(self.decode(word))

    def core_reset(self):
        # tiles listed before a reset point may be lost, since their records can be in flight
        self.staged = [None] * 3
        self.reset_points.append(len(self.tiles))

    def bist(self, aborted=False):
        fill = None if aborted else 0
        self.codebooks = [[fill] * CODEWORDS for _ in range(BANKS)]


@dataclass
class Result:
    tiles: list
    malformed_count: int
    config_count: int
    reset_points: list = field(default_factory=list)


class PqdModel:
    IDLE = "idle"
    PAYLOAD = "payload"
    DROP = "drop"

    def __init__(self):
        self.slices = [Slice() for _ in range(SLICES)]
        self.clear_decoder()

    def clear_decoder(self):
        self.state = self.IDLE
        self.header = None
        self.payload_index = 0
        self.malformed_count = 0
        self.config_count = 0
        self.last_fault = None

    def fault(self, beat):
        if beat.tuser == USER_BAD:
            return "tuser 2'b10"

        if beat.tuser == USER_RECORD:
            if self.state == self.PAYLOAD:
                return "record beat inside a packet"
            for lane in range(SLICES):
                if lane_keep(beat.tkeep, lane) not in (0, ALL_ONES_KEEP):
                    return "partial tkeep on a record lane"
            return None

        if beat.tuser == USER_HEADER:
            if self.state == self.PAYLOAD:
                return "header inside a packet"
            if lane_keep(beat.tkeep, 0) != ALL_ONES_KEEP:
                return "partial tkeep on the header lane"
            fault = header_fault(parse_header(lane_word(beat.tdata, 0)))
            if fault:
                return fault
            if beat.tlast:
                return "header carries tlast"
            return None

        if self.state != self.PAYLOAD:
            return "payload beat outside a packet"
        for lane in range(SLICES):
            if self.header.mask >> lane & 1 and lane_keep(beat.tkeep, lane) != ALL_ONES_KEEP:
                return "partial tkeep on a selected payload lane"
        last = self.payload_index == self.header.count - 1
        if beat.tlast and not last:
            return "tlast before the last payload beat"
        if last and not beat.tlast:
            return "no tlast on the last payload beat"
        return None

    def accept_payload(self, beat):
        header = self.header
        for lane in range(SLICES):
            if not header.mask >> lane & 1:
                continue
            word = lane_word(beat.tdata, lane)
            if header.opcode == OPCODE_CODEBOOK:
                self.slices[lane].write_codeword(header.target, header.start + self.payload_index, word)
            else:
                self.slices[lane].write_layout_word(header.target, self.payload_index, word)

        self.payload_index += 1
        if self.payload_index == header.count:
            self.config_count = (self.config_count + 1) % COUNTER_MODULUS
            self.state = self.IDLE
            self.header = None

    def beat(self, tdata, tkeep, tlast, tuser):
        beat = Beat(tdata, tkeep, int(bool(tlast)), tuser)

        # drop to tlast
        if self.state == self.DROP:
            if beat.tlast:
                self.state = self.IDLE
            return

        fault = self.fault(beat)
        if fault:
            self.last_fault = fault
            self.malformed_count = (self.malformed_count + 1) % COUNTER_MODULUS
            self.state = self.IDLE if beat.tlast else self.DROP
            self.header = None
            return

        if beat.tuser == USER_RECORD:
            for lane in range(SLICES):
                if lane_keep(beat.tkeep, lane) == ALL_ONES_KEEP:
                    self.slices[lane].accept_record(lane_word(beat.tdata, lane))
        elif beat.tuser == USER_HEADER:
            self.header = parse_header(lane_word(beat.tdata, 0))
            self.payload_index = 0
            self.state = self.PAYLOAD
        else:
            self.accept_payload(beat)

    def core_reset(self):
        self.clear_decoder()
        for slice_model in self.slices:
            slice_model.core_reset()

    def bist(self, aborted=False):
        for slice_model in self.slices:
            slice_model.bist(aborted)
        if aborted:
            self.core_reset()

    def result(self):
        return Result(
            tiles=[list(slice_model.tiles) for slice_model in self.slices],
            malformed_count=self.malformed_count,
            config_count=self.config_count,
            reset_points=[list(slice_model.reset_points) for slice_model in self.slices],
        )


def run(events, model=None):
    model = model or PqdModel()
    for event in events:
        if event == "core_reset":
            model.core_reset()
        elif event == "bist":
            model.bist()
        elif event == "bist_aborted":
            model.bist(aborted=True)
        else:
            model.beat(*event)
    return model.result()
