import argparse
import sys
from dataclasses import dataclass, field

LINKS = 4
VAULTS = 16
TAGS = 32
INGRESS_ENTRIES = 16
MAX_FLITS = 4
COUNTER_MAX = 0xFFFF

ID_VALUE = 0x5B55_0001
VAULT_MAP_RESET = 7
TAG_LIMIT_RESET = 32

ADDR_ID = 0x0000
ADDR_VAULT_MAP = 0x0004
ADDR_STATUS = 0x0008
ADDR_TAG_LIMIT = 0x0010
ADDR_RX_PARITY_ERRORS = 0x0020
ADDR_RX_LENGTH_ERRORS = 0x0024
ADDR_RSP_UNEXPECTED = 0x0028
ADDR_POINTER_PARITY_ERRORS = 0x002C

SIDE_LAST = 1 << 0
SIDE_PARITY = 1 << 1
SIDE_ERROR = 1 << 2

COUNTERS = {
    ADDR_RX_PARITY_ERRORS: "rx_parity_errors",
    ADDR_RX_LENGTH_ERRORS: "rx_length_errors",
    ADDR_RSP_UNEXPECTED: "rsp_unexpected",
    ADDR_POINTER_PARITY_ERRORS: "pointer_parity_errors",
}


def parity(value):
    return bin(value).count("1") & 1


def request_side(data, last):
    return (SIDE_LAST if last else 0) | (SIDE_PARITY if parity(data) else 0)


def header_flit(address, command=0, upper=0):
    return (upper << 64) | ((address & 0xFFFF_FFFF) << 32) | (command & 0xFFFF_FFFF)


@dataclass
class VaultRequest:
    vault: int
    tag: int
    flits: list

    @property
    def link(self):
        return self.tag >> 5


@dataclass
class ResponseFlit:
    data: int
    last: bool
    error: bool

    @property
    def side(self):
        return ((SIDE_LAST if self.last else 0)
                | (SIDE_PARITY if parity(self.data) else 0)
                | (SIDE_ERROR if self.error else 0))


@dataclass
class Slot:
    tag: int
    flits: list = field(default_factory=list)
    sent: int = 0
    done: bool = False
    discard: bool = False


# Each stored request flit carries its marks: bad parity, and for the 4th flit of a packet without a last
# flag, the length cut.
@dataclass
class FlitMarks:
    bad_parity: bool
    cut: bool


@dataclass
class Link:
    open_packet: list = None
    open_marks: list = None
    dropping: bool = False
    waiting: list = field(default_factory=list)
    waiting_marks: list = field(default_factory=list)
    loaded: int = 0
    slots: list = field(default_factory=list)
    next_tag: int = 0
    overflow: bool = False
    unanswered: int = 0
    partial: bool = False


# Events are applied in port order. Between two events everything that can move
# has moved, because vault controllers take every request flit at once and link
# layers grant response credits at once.
class SbsModel:
    def __init__(self):
        self.requests = []
        self.responses = [[] for _ in range(LINKS)]
        self.core_in_reset = False
        self.link_in_reset = False
        self.links = [Link() for _ in range(LINKS)]
        self.reset_vault_ports()
        self.reset_registers()

    # Each vault response port counts the flits of the response that it receives. When a response reaches
    # 4 flits without last, the port drops that vault's later flits of the same tag up to and including the
    # next flit with last, whenever they come (release 1.2). Dropping ends at a flit of another tag, which is
    # taken as usual, and at a core reset; it goes on through a link reset.
    def reset_vault_ports(self):
        self.port_count = [0] * VAULTS
        self.port_tag = [None] * VAULTS
        self.dropping = [None] * VAULTS

    # registers

    def reset_registers(self):
        self.vault_map = VAULT_MAP_RESET
        self.tag_limit = [TAG_LIMIT_RESET] * LINKS
        self.counters = {name: 0 for name in COUNTERS.values()}

    def count(self, name, amount=1):
        self.counters[name] = min(COUNTER_MAX, self.counters[name] + amount)

    def status(self):
        value = 0
        for index, link in enumerate(self.links):
            if link.overflow:
                value |= 1 << index
            if not self.link_in_reset and not self.core_in_reset:
                value |= 1 << (4 + index)
        if self.core_in_reset:
            value |= 1 << 8
        return value

    def reg_read(self, address):
        address &= 0xFFFC
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_VAULT_MAP:
            return self.vault_map
        if address == ADDR_STATUS:
            return self.status()
        if ADDR_TAG_LIMIT <= address < ADDR_TAG_LIMIT + 4 * LINKS:
            return self.tag_limit[(address - ADDR_TAG_LIMIT) // 4]
        if address in COUNTERS:
            return self.counters[COUNTERS[address]]
        return 0

    def reg_write(self, address, data):
        address &= 0xFFFC
        if address == ADDR_VAULT_MAP:
            self.vault_map = data & 0x1F
        elif ADDR_TAG_LIMIT <= address < ADDR_TAG_LIMIT + 4 * LINKS:
            link = (address - ADDR_TAG_LIMIT) // 4
            self.tag_limit[link] = data & 0x3F
            self.issue_waiting(link)
        elif address in COUNTERS:
            self.counters[COUNTERS[address]] = 0

    def reg_reset(self):
        self.reset_registers()
        for link in range(LINKS):
            self.issue_waiting(link)

    # requests

    def vault_of(self, header):
        shift = min(self.vault_map, 28)
        address = (header >> 32) & 0xFFFF_FFFF
        return (address >> shift) & 0xF

    def occupancy(self, link):
        state = self.links[link]
        held = sum(len(packet) for packet in state.waiting)
        if state.open_packet:
            held += len(state.open_packet)
        return held

    def link_flit(self, link, data, side):
        if self.link_in_reset:
            raise ValueError("link flit while rst_link_n is low")
        state = self.links[link]
        last = bool(side & SIDE_LAST)
        bad_parity = parity(data) ^ bool(side & SIDE_PARITY)

        if state.dropping:
            state.dropping = not last
            return
        if self.occupancy(link) >= INGRESS_ENTRIES:
            state.overflow = True
            return

        if state.open_packet is None:
            state.open_packet = []
            state.open_marks = []
            state.unanswered += 1
        state.open_packet.append(data)
        cut = not last and len(state.open_packet) == MAX_FLITS
        state.open_marks.append(FlitMarks(bool(bad_parity), cut))
        if last or cut:
            state.dropping = cut
            state.waiting.append(state.open_packet)
            state.waiting_marks.append(state.open_marks)
            state.open_packet = None
            state.open_marks = None
            self.issue_waiting(link)

    def outstanding(self, link):
        return len(self.links[link].slots)

    # The core side checks a request flit as it loads it into its output register or the register behind
    # it, which hold the two oldest flits of the ingress buffer. state.loaded counts the flits at the front
    # of the waiting packets that are already checked.
    def check_flits(self, marks):
        errors = sum(mark.bad_parity for mark in marks)
        cuts = sum(mark.cut for mark in marks)
        if errors:
            self.count("rx_parity_errors", errors)
        if cuts:
            self.count("rx_length_errors", cuts)

    def issue_waiting(self, link):
        state = self.links[link]
        if self.core_in_reset:
            return
        while state.waiting and self.outstanding(link) < min(self.tag_limit[link], TAGS):
            flits = state.waiting.pop(0)
            marks = state.waiting_marks.pop(0)
            self.check_flits(marks[state.loaded:])
            state.loaded = max(0, state.loaded - len(marks))
            tag = state.next_tag
            state.next_tag = (tag + 1) % TAGS
            state.slots.append(Slot(tag))
            vault = self.vault_of(flits[0])
            self.requests.append(VaultRequest(vault, (link << 5) | tag, list(flits)))
        # the first waiting header waits for a tag; it and the flit behind it are loaded
        front = [mark for marks in state.waiting_marks for mark in marks][:2]
        self.check_flits(front[state.loaded:])
        state.loaded = len(front)

    # responses

    def vault_response(self, vault, tag, data, last):
        if self.core_in_reset:
            raise ValueError("vault response while rst_core_n is low")
        if not 0 <= vault < VAULTS:
            raise ValueError(f"no vault {vault}")
        tag &= 0x7F
        if self.dropping[vault] is not None:
            if tag == self.dropping[vault]:
                # the tail of a cut response, whether or not the tag is outstanding again
                self.count("rsp_unexpected")
                if last:
                    self.dropping[vault] = None
                return
            self.dropping[vault] = None
        cut = False
        if tag != self.port_tag[vault]:
            self.port_count[vault] = 0
        self.port_tag[vault] = tag
        if last:
            self.port_count[vault] = 0
        else:
            self.port_count[vault] += 1
            if self.port_count[vault] == MAX_FLITS:
                self.port_count[vault] = 0
                self.dropping[vault] = tag
                cut = True
        link = (tag >> 5) & 0x3
        state = self.links[link]
        slot = next((s for s in state.slots if s.tag == tag & 0x1F and not s.done), None)
        if slot is None:
            self.count("rsp_unexpected")
            return
        error = False
        if cut:
            last = True
            error = True
        slot.flits.append(ResponseFlit(data, last, error))
        slot.done = last
        self.read_out(link)

    def read_out(self, link):
        state = self.links[link]
        while state.slots:
            head = state.slots[0]
            while head.sent < len(head.flits):
                flit = head.flits[head.sent]
                head.sent += 1
                if not head.discard:
                    self.send(link, flit)
            if not head.done:
                return
            state.slots.pop(0)
            self.issue_waiting(link)

    def send(self, link, flit):
        state = self.links[link]
        self.responses[link].append(flit)
        state.partial = not flit.last
        if flit.last:
            state.unanswered -= 1

    # resets

    def core_reset_begin(self):
        self.core_in_reset = True
        self.reset_vault_ports()
        for link, state in enumerate(self.links):
            if state.open_packet is not None:
                state.dropping = True
            state.open_packet = None
            state.open_marks = None
            state.waiting = []
            state.waiting_marks = []
            state.loaded = 0
            state.slots = []
            state.next_tag = 0
            if self.link_in_reset:
                continue
            owed = state.unanswered
            if state.partial:
                self.send(link, ResponseFlit(0, True, True))
                owed -= 1
            for _ in range(owed):
                self.send(link, ResponseFlit(0, True, True))

    def core_reset_end(self):
        self.core_in_reset = False
        for link in range(LINKS):
            self.issue_waiting(link)

    def core_reset(self):
        self.core_reset_begin()
        self.core_reset_end()

    def link_reset_begin(self):
        self.link_in_reset = True
        for state in self.links:
            state.open_packet = None
            state.open_marks = None
            state.dropping = False
            state.waiting = []
            state.waiting_marks = []
            state.loaded = 0
            state.overflow = False
            state.unanswered = 0
            state.partial = False
            for slot in state.slots:
                slot.discard = True

    def link_reset_end(self):
        self.link_in_reset = False

    def link_reset(self):
        self.link_reset_begin()
        self.link_reset_end()

    # traces

    def run_trace(self, lines):
        reads = []
        for number, raw in enumerate(lines, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            try:
                reads.extend(self.apply(words))
            except (ValueError, IndexError) as error:
                raise ValueError(f"trace line {number}: {error}: {raw.strip()}") from None
        return reads

    def apply(self, words):
        event = words[0]
        if event in ("core_reset", "link_reset"):
            phase = words[1] if len(words) > 1 else "pulse"
            suffix = {"pulse": "", "begin": "_begin", "end": "_end"}[phase]
            getattr(self, event + suffix)()
            return []
        if event == "reg_reset":
            self.reg_reset()
            return []

        args = [int(word, 0) for word in words[1:]]
        if event == "reg_write":
            self.reg_write(args[0], args[1])
        elif event == "reg_read":
            return [(args[0], self.reg_read(args[0]))]
        elif event == "flit":
            self.link_flit(args[0], args[1], args[2])
        elif event == "packet":
            link, address, length = args
            flits = [header_flit(address)] + [(link << 12) | k for k in range(1, length)]
            for index, data in enumerate(flits):
                self.link_flit(link, data, request_side(data, index == length - 1))
        elif event == "response":
            vault, tag, length = args
            for index in range(length):
                self.vault_response(vault, tag, (tag << 8) | index, index == length - 1)
        else:
            raise ValueError(f"unknown event {event}")
        return []


def report(model, reads, out):
    for request in model.requests:
        out.write(f"request vault {request.vault} tag 0x{request.tag:02x} flits {len(request.flits)}\n")
    for link, flits in enumerate(model.responses):
        for flit in flits:
            out.write(f"response link {link} data 0x{flit.data:x} side 0x{flit.side:x}\n")
    for address, value in reads:
        out.write(f"read 0x{address:04x} 0x{value:08x}\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="expected port activity of a trace")
    parser.add_argument("trace")
    options = parser.parse_args(argv)
    model = SbsModel()
    with open(options.trace) as trace:
        reads = model.run_trace(trace)
    report(model, reads, sys.stdout)
    return 0


if __name__ == "__main__":
    sys.exit(main())
