"""Ruteng-RA transaction-level reference model"""

import copy
from collections import deque

# Line states
STATE_I = 0
STATE_UC = 1
STATE_UD = 2
STATE_SC = 3
STATE_SD = 4
STATE_RESERVED = 5
STATE_NAMES = {0: "I", 1: "UC", 2: "UD", 3: "SC", 4: "SD", 5: "reserved"}

# Link classes
CLASS_REQ = 0
CLASS_SNP = 1
CLASS_RSP = 2

# Link opcodes by class
READ_SHARED = 1
READ_UNIQUE = 2
COPY_BACK = 3
EVICT = 4
SNP_SHARED = 1
SNP_UNIQUE = 2
COMP_DATA = 1
COMP = 2
RETRY = 3
CREDIT_GRANT = 4
SNP_RESP = 8
SNP_RESP_DATA = 9

# Model requests
M_READ = 1
M_READ_UNIQUE = 2
M_WRITE = 3
M_EVICT = 4

# Engine messages to the model
E_DATA = 1
E_ACK = 2
E_NOTICE = 3
E_RESET_ALL = 4
E_PARITY = 5

ACK_DONE = 0
ACK_REFUSED = 1

# Register map
REG_IDENTITY = 0x000
REG_CONTROL = 0x001
REG_STATUS = 0x002
REG_PARITY_ERRORS = 0x003
REG_PARITY_SET = 0x004
REG_SNOOPS = 0x005
REG_REFUSALS = 0x006
REG_NOTICES_DROPPED = 0x007
REG_SCRATCH = 0x008
REG_PROTOCOL_ERRORS = 0x009
IDENTITY_VALUE = 0x52410001
COUNTER_MAX = 0xFFFFFFFF
COUNTERS = (REG_PARITY_ERRORS, REG_SNOOPS, REG_REFUSALS, REG_NOTICES_DROPPED, REG_PROTOCOL_ERRORS)

SETS = 256
WAYS = 4
SNP_CREDITS = 6
RSP_CREDITS = 8
MODEL_QUEUE_ITEMS = 64
PENDING_ENTRIES = 24

MASK32 = 0xFFFFFFFF


class ScenarioError(Exception):
    """A case asks the model for an outcome that the specification leaves open"""


# Line data
def line_words(seed):
    """Sixteen 32-bit words of a line; word 0 holds bytes 0 to 3"""
    words = []
    for index in range(16):
        value = (seed * 0x01000193 + index * 0x9E3779B9 + 0x7F4A7C15) & MASK32
        value ^= value >> 15
        value = (value * 0x2C1B3C6D) & MASK32
        value ^= value >> 12
        words.append(value)
    return words


def initial_seed(line):
    """Seed of a line's data in host memory before anything writes it"""
    return ((line & MASK32) * 0x9E3779B1 ^ (line >> 32) ^ 0x5A5A0000) & MASK32


def set_of(line):
    return line & 0xFF


def tag_of(line):
    return line >> 8


def granted_state(opcode, line):
    """State the bench's home agent grants: ReadShared gives SC on odd tags and UC on even ones"""
    if opcode == READ_UNIQUE:
        return STATE_UC
    return STATE_SC if tag_of(line) & 1 else STATE_UC


# Snoop outcome by state: (response opcode, response state, new state, notice)
SNOOP_TABLE = {
    (STATE_I, SNP_SHARED): (SNP_RESP, STATE_I, STATE_I, False),
    (STATE_I, SNP_UNIQUE): (SNP_RESP, STATE_I, STATE_I, False),
    (STATE_UC, SNP_SHARED): (SNP_RESP, STATE_SC, STATE_SC, True),
    (STATE_UC, SNP_UNIQUE): (SNP_RESP, STATE_I, STATE_I, True),
    (STATE_UD, SNP_SHARED): (SNP_RESP_DATA, STATE_SD, STATE_SD, True),
    (STATE_UD, SNP_UNIQUE): (SNP_RESP_DATA, STATE_I, STATE_I, True),
    (STATE_SC, SNP_SHARED): (SNP_RESP, STATE_SC, STATE_SC, False),
    (STATE_SC, SNP_UNIQUE): (SNP_RESP, STATE_I, STATE_I, True),
    (STATE_SD, SNP_SHARED): (SNP_RESP_DATA, STATE_SD, STATE_SD, False),
    (STATE_SD, SNP_UNIQUE): (SNP_RESP_DATA, STATE_I, STATE_I, True),
}


class Entry:
    """One pending-table entry"""

    def __init__(self, number, opcode, line, state=0, seed=None, tag=None):
        self.number = number
        self.opcode = opcode
        self.line = line
        self.state = state
        self.seed = seed
        self.tag = tag
        self.status = "ready"
        self.orphaned = False


class Event:
    """Something the engine does that is seen at a port"""

    def __init__(self, port, **fields):
        self.port = port
        self.fields = fields

    def __getattr__(self, name):
        try:
            return self.fields[name]
        except KeyError as error:
            raise AttributeError(name) from error

    def __repr__(self):
        return f"Event({self.port}, {self.fields})"


class Engine:
    """The engine as its ports and registers show it, one event at a time"""

    def __init__(self, entries=PENDING_ENTRIES):
        self.entry_count = entries
        self.ways = [[[0, STATE_I] for _ in range(WAYS)] for _ in range(SETS)]
        self.data = {}
        self.entries = {}
        self.next_number = 0
        self.refused = deque()
        self.grant_bank = 0
        self.emulator_in_reset = False
        self.request_credits = None
        self.send_queue = deque()
        self.unknown = set()
        self.victim_pointer = 0
        self.registers = {}
        self.reset_registers()
        self.events = []

    # Registers
    def reset_registers(self):
        self.registers = {REG_CONTROL: 1, REG_SCRATCH: 0}
        for address in COUNTERS:
            self.registers[address] = 0
        self.registers[REG_PARITY_SET] = 0

    def count(self, address, amount=1):
        value = self.registers[address]
        if value is not None:
            self.registers[address] = min(COUNTER_MAX, value + amount)

    def read_register(self, address):
        """Value of a register, or None where the model cannot know it"""
        if address == REG_IDENTITY:
            return IDENTITY_VALUE
        if address == REG_STATUS:
            in_use = len(self.entries)
            return 1 | (in_use << 8) | ((1 if self.emulator_in_reset else 0) << 16)
        return self.registers.get(address, 0)

    def write_register(self, address, value):
        if address == REG_CONTROL:
            self.registers[REG_CONTROL] = value & 1
        elif address == REG_SCRATCH:
            self.registers[REG_SCRATCH] = value & MASK32
        elif address in COUNTERS:
            self.registers[address] = 0

    # Directory
    def find(self, line):
        """Way that holds the line in a valid state, or None"""
        for way, (tag, state) in enumerate(self.ways[set_of(line)]):
            if tag == tag_of(line) and STATE_UC <= state <= STATE_SD:
                return way
        return None

    def state_of(self, line):
        way = self.find(line)
        return STATE_I if way is None else self.ways[set_of(line)][way][1]

    def entry_for(self, line):
        for entry in self.entries.values():
            if entry.line == line:
                return entry
        return None

    def emit(self, port, **fields):
        self.events.append(Event(port, **fields))

    def notice(self, line, state):
        if self.emulator_in_reset:
            self.count(REG_NOTICES_DROPPED)
            return
        self.emit("emu", opcode=E_NOTICE, line=line, state=state)

    def deliver(self, opcode, tag, line, **fields):
        if self.emulator_in_reset:
            return
        self.emit("emu", opcode=opcode, tag=tag, line=line, **fields)

    def allocate(self, opcode, line, **fields):
        if len(self.entries) >= self.entry_count:
            raise ScenarioError("more outstanding requests than pending entries")
        entry = Entry(self.next_number, opcode, line, **fields)
        self.next_number += 1
        self.entries[entry.number] = entry
        return entry

    def send(self, entry):
        """Put an entry in the send queue; it leaves while a REQ transmit credit is held"""
        entry.status = "ready"
        self.send_queue.append(entry)
        self.drain_send_queue()

    def drain_send_queue(self):
        while self.send_queue and (self.request_credits is None or self.request_credits > 0):
            entry = self.send_queue.popleft()
            if self.request_credits is not None:
                self.request_credits -= 1
            entry.status = "sent"
            self.emit("req", opcode=entry.opcode, line=entry.line, state=entry.state, seed=entry.seed,
                      entry=entry.number)

    def grant_request_credits(self, count):
        """REQ transmit credits from the controller; None stands for credits returned at once"""
        if count is None:
            self.request_credits = None
        else:
            self.request_credits = (self.request_credits or 0) + count
        self.drain_send_queue()

    def withhold_request_credits(self, held=0):
        self.request_credits = held

    def drop_line(self, line, way):
        self.ways[set_of(line)][way] = [0, STATE_I]
        self.data.pop(line, None)

    def evict_way(self, line, way, notify):
        """Send a valid way's line back to the home agent and invalidate it"""
        state = self.ways[set_of(line)][way][1]
        if state in (STATE_UD, STATE_SD):
            entry = self.allocate(COPY_BACK, line, state=state, seed=self.data[line])
        else:
            entry = self.allocate(EVICT, line, state=state)
        self.drop_line(line, way)
        if notify:
            self.notice(line, STATE_I)
        return entry

    def reserve_way(self, line):
        """Way for a miss: the first invalid way, else the next valid way from the shared round-robin pointer"""
        ways = self.ways[set_of(line)]
        victim_entry = None
        for way, (_, state) in enumerate(ways):
            if state == STATE_I:
                break
        else:
            order = [(self.victim_pointer + step) % WAYS for step in range(WAYS)]
            candidates = [way for way in order if STATE_UC <= ways[way][1] <= STATE_SD]
            if not candidates:
                raise ScenarioError(f"every way of set {set_of(line):#x} has a fill pending")
            way = candidates[0]
            self.victim_pointer = (way + 1) % WAYS
            victim_line = (ways[way][0] << 8) | set_of(line)
            victim_entry = self.evict_way(victim_line, way, notify=True)
        ways[way] = [tag_of(line), STATE_RESERVED]
        return victim_entry

    # Model requests
    def check_known(self, line):
        if line in self.unknown:
            raise ScenarioError(f"line {line:#x} has an open outcome; touch it only loosely")

    def forget(self, line):
        """Invalidate a line whose state the specification leaves open, as a SnpUnique does"""
        way = self.find(line)
        if way is not None:
            self.drop_line(line, way)
        self.unknown.discard(line)

    def model_request(self, opcode, tag, line, seed=None):
        self.check_known(line)
        if self.entry_for(line) is not None:
            raise ScenarioError(f"model request to line {line:#x} waits for its pending entry")
        way = self.find(line)
        state = self.state_of(line)

        if opcode == M_READ and way is not None:
            self.deliver(E_DATA, tag, line, state=state, seed=self.data[line])
            return
        if opcode == M_READ_UNIQUE and way is not None:
            if state in (STATE_UC, STATE_UD):
                self.deliver(E_DATA, tag, line, state=state, seed=self.data[line])
            else:
                self.deliver(E_ACK, tag, line, status=ACK_REFUSED)
            return
        if opcode in (M_READ, M_READ_UNIQUE):
            victim = self.reserve_way(line)
            request = READ_SHARED if opcode == M_READ else READ_UNIQUE
            entry = self.allocate(request, line, tag=tag)
            if victim is not None:
                self.send(victim)
            self.send(entry)
            return
        if opcode == M_WRITE:
            if state in (STATE_UC, STATE_UD):
                self.ways[set_of(line)][way][1] = STATE_UD
                self.data[line] = seed
                self.deliver(E_ACK, tag, line, status=ACK_DONE)
            else:
                self.deliver(E_ACK, tag, line, status=ACK_REFUSED)
            return
        if opcode == M_EVICT:
            if way is not None:
                entry = self.evict_way(line, way, notify=False)
                self.send(entry)
            self.deliver(E_ACK, tag, line, status=ACK_DONE)
            return
        raise ScenarioError(f"unknown model opcode {opcode}")

    # Host responses
    def fill(self, number, state, seed):
        entry = self.entries[number]
        line = entry.line
        ways = self.ways[set_of(line)]
        way = next(w for w, (tag, s) in enumerate(ways) if tag == tag_of(line) and s == STATE_RESERVED)
        del self.entries[number]
        ways[way] = [tag_of(line), state]
        if entry.orphaned:
            # The specification leaves open whether an orphaned fill stays installed
            self.unknown.add(line)
            self.data[line] = seed
            return
        self.data[line] = seed
        self.deliver(E_DATA, entry.tag, line, state=state, seed=seed)

    def complete(self, number):
        del self.entries[number]

    def retry(self, number):
        entry = self.entries[number]
        self.count(REG_REFUSALS)
        entry.status = "refused"
        if self.grant_bank > 0:
            self.grant_bank -= 1
            self.send(entry)
        else:
            self.refused.append(entry)

    def credit_grant(self):
        if self.refused:
            self.send(self.refused.popleft())
        else:
            self.grant_bank += 1

    def protocol_error(self):
        self.count(REG_PROTOCOL_ERRORS)

    # Snoops
    def snoop(self, opcode, line):
        """Response opcode, state and data seed of a snoop"""
        self.check_known(line)
        self.count(REG_SNOOPS)
        way = self.find(line)
        if way is None:
            entry = self.entry_for(line)
            if entry is not None and entry.opcode == COPY_BACK:
                if entry.status in ("ready", "refused"):
                    entry.opcode = EVICT
                response = (SNP_RESP_DATA, STATE_I, entry.seed)
            else:
                response = (SNP_RESP, STATE_I, None)
            self.emit("snp", opcode=response[0], state=response[1], seed=response[2])
            return response

        state = self.ways[set_of(line)][way][1]
        response_opcode, response_state, new_state, notify = SNOOP_TABLE[(state, opcode)]
        seed = self.data[line] if response_opcode == SNP_RESP_DATA else None
        if new_state == STATE_I:
            self.drop_line(line, way)
        else:
            self.ways[set_of(line)][way][1] = new_state
        if notify:
            self.notice(line, new_state)
        self.emit("snp", opcode=response_opcode, state=response_state, seed=seed)
        return response_opcode, response_state, seed

    # Resets
    def core_reset(self):
        """Everything but the configuration registers restarts; those are left unknown"""
        registers = self.registers
        self.__init__(self.entry_count)
        self.registers = {address: None for address in registers}
        self.registers[REG_CONTROL] = None
        self.registers[REG_SCRATCH] = None
        self.emit("emu", opcode=E_RESET_ALL)

    def emulator_reset_begin(self):
        self.emulator_in_reset = True
        for entry in self.entries.values():
            if entry.opcode in (READ_SHARED, READ_UNIQUE):
                entry.orphaned = True

    def emulator_reset_end(self):
        self.emulator_in_reset = False

    def configuration_reset(self):
        self.reset_registers()

    def clone(self):
        return copy.deepcopy(self)


class Host:
    """Home agent with memory as the bench plays it"""

    def __init__(self):
        self.memory = {}
        self.refuse_next = 0
        self.hold = False
        self.hold_next = 0
        self.held = []
        self.hold_comp = False
        self.held_comp = []
        self.copy_backs = {}
        self.stale = set()
        self.retries_sent = 0

    def read(self, line):
        return self.memory.get(line, initial_seed(line))

    def write(self, line, seed):
        self.memory[line] = seed

    def complete_copy_back(self, number):
        """Write a completed CopyBack into memory, unless a snoop has left its sender no holder"""
        if number in self.copy_backs:
            line, seed = self.copy_backs.pop(number)
            if number in self.stale:
                self.stale.discard(number)
            else:
                self.write(line, seed)

    def snooped_to_invalid(self, line):
        for number, (copy_line, _) in self.copy_backs.items():
            if copy_line == line:
                self.stale.add(number)

    def clone(self):
        return copy.deepcopy(self)


class System:
    """Engine and home agent joined, with the host answering requests as the bench does"""

    def __init__(self, entries=PENDING_ENTRIES):
        self.engine = Engine(entries)
        self.host = Host()

    def clone(self):
        return copy.deepcopy(self)

    def run(self, action):
        """Apply an engine action and answer every request it sends; return the events"""
        start = len(self.engine.events)
        action()
        self.answer(start)
        events = self.engine.events[start:]
        del self.engine.events[start:]
        return events

    def answer(self, start):
        index = start
        while index < len(self.engine.events):
            event = self.engine.events[index]
            index += 1
            if event.port == "req":
                self.host_request(event)

    def host_request(self, event):
        host = self.host
        if host.refuse_next > 0:
            host.refuse_next -= 1
            host.retries_sent += 1
            self.engine.retry(event.entry)
            return
        if event.opcode in (READ_SHARED, READ_UNIQUE):
            fill = (event.entry, granted_state(event.opcode, event.line), host.read(event.line))
            if host.hold or host.hold_next > 0:
                host.hold_next = max(0, host.hold_next - 1)
                host.held.append(fill)
            else:
                self.engine.fill(*fill)
            return
        if event.opcode == COPY_BACK:
            host.copy_backs[event.entry] = (event.line, event.seed)
        if host.hold_comp:
            host.held_comp.append(event.entry)
        else:
            host.complete_copy_back(event.entry)
            self.engine.complete(event.entry)

    # Host actions
    def snoop(self, opcode, line):
        events = self.run(lambda: self.engine.snoop(opcode, line))
        for event in events:
            if event.port == "snp" and event.opcode == SNP_RESP_DATA and event.state == STATE_I:
                self.host.write(line, event.seed)
            if event.port == "snp" and event.state == STATE_I:
                self.host.snooped_to_invalid(line)
        return events

    def model_request(self, opcode, tag, line, seed=None):
        return self.run(lambda: self.engine.model_request(opcode, tag, line, seed))

    def release_fills(self):
        held = self.host.held
        self.host.held = []

        def action():
            for fill in held:
                self.engine.fill(*fill)

        return self.run(action)

    def release_comps(self):
        held = self.host.held_comp
        self.host.held_comp = []

        def action():
            for number in held:
                self.host.complete_copy_back(number)
                self.engine.complete(number)

        return self.run(action)

    def credit_grant(self):
        return self.run(self.engine.credit_grant)

    def grant_request_credits(self, count):
        return self.run(lambda: self.engine.grant_request_credits(count))

    def core_reset(self):
        for number in list(self.host.copy_backs):
            self.host.complete_copy_back(number)
        memory = self.host.memory
        self.host = Host()
        self.host.memory = memory
        return self.run(self.engine.core_reset)
