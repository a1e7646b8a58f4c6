#!/usr/bin/env python3
"""Sorgue-IBUF reference model"""

import argparse
import collections
import sys

PORTS = 16
VLS = 4
QUEUES = 32
PAIRS = 4
PAIR_SLOTS = 128
BANK_SLOTS = 64
GRANT_MAX = 15
COUNTER_MAX = 0xFFFF

ID_VALUE = 0x49425546
ADDR_ID = 0x000
PORT_BASE = 0x400
PORT_STRIDE = 0x40
CTRL = 0x00
STATUS = 0x04
POOL = 0x08
LIMIT = 0x10
COUNTERS = {0x20: "no_credit", 0x24: "sb_parity", 0x28: "data_parity", 0x2C: "not_ready",
            0x30: "grant_drop"}

DEFAULT_POOL = 192
DEFAULT_LIMIT = 48

OKAY = "OKAY"
SLVERR = "SLVERR"

ACCEPTED = "accepted"
NOT_READY = "not_ready"
SB_PARITY = "sb_parity"
NO_CREDIT = "no_credit"


class ModelError(Exception):
    """The block did something the specification does not allow."""


def parity(value):
    return bin(value).count("1") & 1


def make_flit(data, vl, group, start=0, end=0, bad_sideband=False, bad_data_groups=()):
    """Build a 272-bit flit with even parity, optionally with bad parity bits."""
    sb = (vl & 3) | (group & 7) << 2 | (start & 1) << 5 | (end & 1) << 6
    for group_index in range(8):
        bit = parity(data >> (32 * group_index) & 0xFFFFFFFF)
        if group_index in bad_data_groups:
            bit ^= 1
        sb |= bit << (7 + group_index)
    sb |= (parity(sb & 0x7F) ^ (1 if bad_sideband else 0)) << 15
    return data | sb << 256


def flit_sideband(flit):
    return flit >> 256 & 0xFFFF


def flit_queue(flit):
    return flit_sideband(flit) & 0x1F


def flit_vl(flit):
    return flit_sideband(flit) & 3


def sideband_ok(flit):
    sb = flit_sideband(flit)
    return parity(sb & 0x7F) == sb >> 15 & 1


def data_ok(flit):
    sb = flit_sideband(flit)
    return all(parity(flit >> (32 * i) & 0xFFFFFFFF) == sb >> (7 + i) & 1 for i in range(8))


class Port:
    """Registers and buffer state of one link port."""

    def __init__(self, index):
        self.index = index
        self.reset_registers()
        self.reset_core()
        self.refused = False
        self.restarts = 0

    def reset_registers(self):
        self.enable = False
        self.mask = 0x3 if self.index % 2 == 0 else 0xC
        self.pool = DEFAULT_POOL
        self.limits = [DEFAULT_LIMIT] * VLS

    def reset_core(self):
        self.queues = [collections.deque() for _ in range(QUEUES)]
        self.pending = [0] * QUEUES
        self.used = [0] * VLS
        self.credits_due = collections.deque()
        self.ready = False
        self.active = None
        self.last_served = QUEUES - 1
        self.counters = dict.fromkeys(COUNTERS.values(), 0)

    def held(self):
        return sum(len(queue) for queue in self.queues)

    def used_total(self):
        return sum(self.used)

    def pairs_in_use(self):
        """Pairs that may hold this port's flits: its active mask while it holds any."""
        if self.held() == 0 or self.active is None:
            return 0
        return self.active["mask"]

    def stopped(self):
        """Disabled, with its ingress closed and no flit held, as the partition decides it."""
        return not self.enable and not self.ready and self.held() == 0

    def count(self, name):
        self.counters[name] = min(self.counters[name] + 1, COUNTER_MAX)


class IbufReference:
    """Transaction-level model of the ports and registers of sorgue_ibuf."""

    def __init__(self):
        self.ports = [Port(p) for p in range(PORTS)]
        self.in_core_reset = False

    def other(self, port):
        return self.ports[port.index ^ 1]

    # ing_ready

    def update_ready(self, port):
        """Raise ing_ready once the port is enabled, empty and has every credit back."""
        if port.ready or not port.enable or self.in_core_reset:
            return
        if port.held() == 0 and port.used_total() == 0:
            port.ready = True
            port.restarts += 1
            port.active = {"limits": list(port.limits), "pool": port.pool, "mask": port.mask}
            port.credits_due.clear()

    def fall(self, port):
        port.ready = False

    def ing_ready(self, p):
        return self.ports[p].ready

    def settle(self, p):
        """Let ing_ready rise if nothing holds it low, as it will once traffic stops."""
        self.update_ready(self.ports[p])

    # ingress

    def offer(self, p, flit, ready_before=None):
        """Judge one flit offered on port p and return the outcome."""
        port = self.ports[p]
        if ready_before is None:
            ready_before = port.ready
        if not ready_before or self.in_core_reset:
            port.count("not_ready")
            return NOT_READY
        if not sideband_ok(flit):
            port.count("sb_parity")
            self.fall(port)
            return SB_PARITY
        vl = flit_vl(flit)
        active = port.active
        if port.used[vl] >= active["limits"][vl] or port.used_total() >= active["pool"]:
            port.count("no_credit")
            return NO_CREDIT
        if not data_ok(flit):
            port.count("data_parity")
        port.used[vl] += 1
        port.queues[flit_queue(flit)].append(flit)
        return ACCEPTED

    # grants and egress

    def grant_ready(self, p):
        """gnt_ready is low only in a core reset, never for pending grants."""
        return not self.in_core_reset

    def grant(self, p, queue):
        """Count a grant, or drop and count it in reset or when its queue holds GRANT_MAX."""
        port = self.ports[p]
        if not self.grant_ready(p) or port.pending[queue] >= GRANT_MAX:
            port.count("grant_drop")
            return False
        port.pending[queue] += 1
        return True

    def eligible(self, p):
        port = self.ports[p]
        return [q for q in range(QUEUES) if port.queues[q] and port.pending[q] > 0]

    def next_egress(self, p):
        """The flit that round robin sends next, or None."""
        port = self.ports[p]
        for step in range(1, QUEUES + 1):
            queue = (port.last_served + step) % QUEUES
            if port.queues[queue] and port.pending[queue] > 0:
                return port.queues[queue][0]
        return None

    def egress(self, p, flit):
        """Check a flit seen on egr_flit of port p and free its slot."""
        port = self.ports[p]
        queue = flit_queue(flit)
        if not port.queues[queue]:
            raise ModelError(f"port {p}: flit leaves queue {queue}, which holds none")
        if port.pending[queue] == 0:
            raise ModelError(f"port {p}: flit leaves queue {queue} without a grant")
        head = port.queues[queue][0]
        if head != flit:
            raise ModelError(f"port {p}: queue {queue} sends {flit:#x}, expected {head:#x}")
        port.queues[queue].popleft()
        port.pending[queue] -= 1
        port.last_served = queue
        port.credits_due.append(flit_vl(flit))

    def credit(self, p, vl):
        """Check a credit seen on crd_valid and crd_vl of port p."""
        port = self.ports[p]
        if not port.credits_due:
            raise ModelError(f"port {p}: credit for VL {vl} with none due")
        expected = port.credits_due.popleft()
        if vl != expected:
            raise ModelError(f"port {p}: credit for VL {vl}, expected VL {expected}")
        port.used[vl] -= 1
        self.update_ready(port)

    def drain(self, p):
        """Send every flit that holds a grant, round robin, and return its credits."""
        sent = []
        while True:
            flit = self.next_egress(p)
            if flit is None:
                return sent
            self.egress(p, flit)
            self.credit(p, flit_vl(flit))
            sent.append(flit)

    # resets

    def core_reset(self):
        """rst_n alone: the buffer empties, credits are lost, registers stay."""
        for port in self.ports:
            port.reset_core()
        self.in_core_reset = True

    def core_reset_end(self):
        self.in_core_reset = False
        for port in self.ports:
            self.update_ready(port)

    def register_reset(self):
        """axil_rst_n alone: registers to defaults, traffic drains."""
        for port in self.ports:
            port.reset_registers()
            port.refused = False
            self.fall(port)

    # registers

    def enable_refusal(self, port, mask, limits, pool):
        """Why an enable with these settings is refused, or None."""
        pairs = bin(mask).count("1")
        for vl in range(VLS):
            if limits[vl] > pool:
                return f"L[{vl}] is above P"
            if pool - (sum(limits) - limits[vl]) < 1:
                return f"reserve of VL {vl} is below 1"
        if pool > PAIR_SLOTS * pairs - BANK_SLOTS:
            return "P is more than its pairs hold, less one bank"
        other = self.other(port)
        if not other.stopped() and mask & other.mask:
            return "the other port is not stopped and names a pair of the mask"
        if mask & other.pairs_in_use():
            return "the other port holds a flit in a pair of the mask"
        return None

    def write_register(self, address, value, strobe=0xF):
        """One AXI4-Lite write; returns the response."""
        old = self.read_register(address)
        byte_mask = sum(0xFF << (8 * i) for i in range(4) if strobe >> i & 1)
        value = (old & ~byte_mask | value & byte_mask) & 0xFFFFFFFF
        if address < PORT_BASE or address >= PORT_BASE + PORTS * PORT_STRIDE:
            return OKAY
        port = self.ports[(address - PORT_BASE) // PORT_STRIDE]
        offset = (address - PORT_BASE) % PORT_STRIDE
        if offset in COUNTERS:
            port.counters[COUNTERS[offset]] = 0
            return OKAY
        if offset == CTRL:
            return self.write_control(port, value)
        if offset == POOL or LIMIT <= offset < LIMIT + 4 * VLS:
            if not port.stopped():
                port.refused = True
                return SLVERR
            if offset == POOL:
                port.pool = value & 0x3FF
            else:
                port.limits[(offset - LIMIT) // 4] = value & 0x3FF
            port.refused = False
        return OKAY

    def write_control(self, port, value):
        enable = bool(value & 1)
        mask = value >> 4 & 0xF
        if mask != port.mask and (port.enable or not port.stopped()):
            port.refused = True
            return SLVERR
        if enable and not port.enable:
            if self.enable_refusal(port, mask, port.limits, port.pool) is not None:
                port.refused = True
                return SLVERR
        port.mask = mask
        port.enable = enable
        port.refused = False
        if not enable:
            self.fall(port)
        self.update_ready(port)
        return OKAY

    def read_register(self, address):
        if address == ADDR_ID:
            return ID_VALUE
        if address < PORT_BASE or address >= PORT_BASE + PORTS * PORT_STRIDE:
            return 0
        port = self.ports[(address - PORT_BASE) // PORT_STRIDE]
        offset = (address - PORT_BASE) % PORT_STRIDE
        if offset == CTRL:
            return int(port.enable) | port.mask << 4
        if offset == STATUS:
            return (int(port.ready) | int(port.held() == 0) << 1 | int(port.refused) << 2
                    | int(self.grant_ready(port.index)) << 4 | int(port.stopped()) << 5
                    | min(port.held(), 0x3FF) << 16)
        if offset == POOL:
            return port.pool
        if LIMIT <= offset < LIMIT + 4 * VLS:
            return port.limits[(offset - LIMIT) // 4]
        if offset in COUNTERS:
            return port.counters[COUNTERS[offset]]
        return 0


def port_address(p, offset):
    return PORT_BASE + PORT_STRIDE * p + offset


class Partner:
    """Link partner of one port: loads credits when ing_ready rises, sends only with credit."""

    def __init__(self, model, p):
        self.model = model
        self.port = p
        self.vl_credits = [0] * VLS
        self.pool_credits = 0
        self.seen_ready = False
        self.restarts = 0

    def watch(self):
        """Reload the credits on each rise of ing_ready, seen or not seen low in between."""
        port = self.model.ports[self.port]
        self.seen_ready = port.ready
        if port.ready and port.restarts != self.restarts:
            self.restarts = port.restarts
            self.vl_credits = list(port.active["limits"])
            self.pool_credits = port.active["pool"]

    def can_send(self, vl):
        self.watch()
        return self.seen_ready and self.vl_credits[vl] > 0 and self.pool_credits > 0

    def send(self, flit):
        vl = flit_vl(flit)
        if not self.can_send(vl):
            raise ModelError(f"partner of port {self.port} has no credit for VL {vl}")
        self.vl_credits[vl] -= 1
        self.pool_credits -= 1
        return self.model.offer(self.port, flit)

    def take_credit(self, vl):
        self.vl_credits[vl] += 1
        self.pool_credits += 1

    def drain(self):
        for flit in self.model.drain(self.port):
            self.take_credit(flit_vl(flit))


# self-test

class SelfTest:
    def __init__(self):
        self.failures = 0
        self.checks = 0

    def expect(self, what, got, want):
        self.checks += 1
        if got != want:
            self.failures += 1
            print(f"  FAIL {what}: got {got!r}, expected {want!r}")

    def expect_raises(self, what, action):
        self.checks += 1
        try:
            action()
        except ModelError:
            return
        self.failures += 1
        print(f"  FAIL {what}: no error raised")


def enable_port(model, p, mask=None):
    value = 1 | (model.ports[p].mask if mask is None else mask) << 4
    return model.write_register(port_address(p, CTRL), value)


def scenario_traffic(test):
    model = IbufReference()
    partner = Partner(model, 0)
    test.expect("enable port 0", enable_port(model, 0), OKAY)
    test.expect("ing_ready after enable", model.ing_ready(0), True)

    # send three flits on two queues, grant one before its flit
    flits = [make_flit(0x1111, vl=1, group=2), make_flit(0x2222, vl=1, group=2),
             make_flit(0x3333, vl=0, group=5, bad_data_groups=(3,))]
    test.expect("early grant", model.grant(0, 9), True)
    for flit in flits:
        test.expect("accept", partner.send(flit), ACCEPTED)
    test.expect("data parity counted", model.read_register(port_address(0, 0x28)), 1)
    test.expect("held", model.read_register(port_address(0, STATUS)) >> 16, 3)

    # the early grant sends the first flit with no new grant
    test.expect("eligible after early grant", model.eligible(0), [9])
    partner.drain()
    test.expect("queue 9 keeps its second flit", len(model.ports[0].queues[9]), 1)
    model.grant(0, 9)
    model.grant(0, 20)
    test.expect("round robin picks queue 20 after 9", model.next_egress(0), flits[2])
    partner.drain()
    test.expect("port empty", model.read_register(port_address(0, STATUS)) & 2, 2)
    test.expect("credits back", partner.vl_credits[:2] + [partner.pool_credits], [48, 48, 192])

    # out-of-order egress and a wrong credit are caught
    partner.send(make_flit(0x4444, vl=2, group=0))
    partner.send(make_flit(0x5555, vl=2, group=0))
    model.grant(0, 2)
    test.expect_raises("second flit first", lambda: model.egress(0, make_flit(0x5555, vl=2, group=0)))
    model.egress(0, make_flit(0x4444, vl=2, group=0))
    test.expect_raises("credit on the wrong VL", lambda: model.credit(0, 1))


def scenario_drops(test):
    model = IbufReference()
    partner = Partner(model, 1)
    test.expect("not ready while disabled", model.offer(1, make_flit(1, 0, 0), ready_before=False),
                NOT_READY)
    enable_port(model, 1)
    partner.watch()

    # bad sideband parity drops the flit and drops ing_ready
    test.expect("sideband parity", model.offer(1, make_flit(7, 3, 1, bad_sideband=True)), SB_PARITY)
    test.expect("ing_ready falls", model.ing_ready(1), False)
    model.settle(1)
    test.expect("ing_ready rises again when empty", model.ing_ready(1), True)

    # a flit without a VL or pool credit is dropped and counted
    model.write_register(port_address(1, CTRL), model.ports[1].mask << 4)
    model.write_register(port_address(1, POOL), 7)
    for vl in range(VLS):
        model.write_register(port_address(1, LIMIT + 4 * vl), 2)
    test.expect("enable with a reserve of 1", enable_port(model, 1), OKAY)
    for vl in range(3):
        for copy in range(2):
            test.expect(f"VL {vl} flit {copy}", model.offer(1, make_flit(copy, vl, 0)), ACCEPTED)
    test.expect("third VL 0 flit", model.offer(1, make_flit(2, 0, 0)), NO_CREDIT)
    test.expect("VL 3 takes its reserve", model.offer(1, make_flit(3, 3, 0)), ACCEPTED)
    test.expect("pool empty", model.offer(1, make_flit(4, 3, 0)), NO_CREDIT)
    counters = [model.read_register(port_address(1, offset)) for offset in (0x20, 0x24, 0x2C)]
    test.expect("drop counters", counters, [2, 1, 1])
    model.write_register(port_address(1, 0x20), 0)
    test.expect("counter cleared by a write", model.read_register(port_address(1, 0x20)), 0)


def scenario_register_rules(test):
    model = IbufReference()
    ctrl0, ctrl1 = port_address(0, CTRL), port_address(1, CTRL)
    status0 = port_address(0, STATUS)
    test.expect("ID", model.read_register(ADDR_ID), ID_VALUE)
    test.expect("defaults enable", enable_port(model, 0), OKAY)
    test.expect("pool write while enabled", model.write_register(port_address(0, POOL), 128), SLVERR)
    test.expect("refused flag", model.read_register(status0) >> 2 & 1, 1)
    model.write_register(ctrl0, 0x30)

    # limit above P, reserve below 1, pool beyond its pairs
    model.write_register(port_address(0, POOL), 100)
    model.write_register(port_address(0, LIMIT), 101)
    test.expect("L above P", enable_port(model, 0), SLVERR)
    model.write_register(port_address(0, LIMIT), 40)
    test.expect("reserve below 1", enable_port(model, 0), SLVERR)
    model.write_register(port_address(0, POOL), 193)
    for vl in range(VLS):
        model.write_register(port_address(0, LIMIT + 4 * vl), 64)
    test.expect("pool beyond two pairs less a bank", enable_port(model, 0), SLVERR)
    test.expect("same pool on three pairs", enable_port(model, 0, mask=0x7), OKAY)
    test.expect("refused flag cleared", model.read_register(status0) >> 2 & 1, 0)

    # masks of the two ports
    test.expect("port 1 on an enabled pair", enable_port(model, 1, mask=0xC), SLVERR)
    model.write_register(ctrl1, 0x80)
    test.expect("port 1 on pair 3 alone", enable_port(model, 1, mask=0x8), SLVERR)
    model.write_register(port_address(1, POOL), 65)
    for vl in range(VLS):
        model.write_register(port_address(1, LIMIT + 4 * vl), 16)
    test.expect("pool beyond one pair less a bank", enable_port(model, 1, mask=0x8), SLVERR)
    model.write_register(port_address(1, POOL), 64)
    test.expect("port 1 with its pool cut", enable_port(model, 1, mask=0x8), OKAY)
    test.expect("mask change while enabled", model.write_register(ctrl0, 0x11), SLVERR)
    test.expect("limit write while enabled", model.write_register(port_address(1, LIMIT), 8), SLVERR)
    model.write_register(port_address(2, LIMIT), 0x1234, strobe=0x2)
    test.expect("byte strobes", model.read_register(port_address(2, LIMIT)), 0x230)
    test.expect("unmapped address", (model.write_register(0xFFC, 5), model.read_register(0xFFC)),
                (OKAY, 0))


def set_limits(model, p, pool, limit):
    model.write_register(port_address(p, POOL), pool)
    for vl in range(VLS):
        model.write_register(port_address(p, LIMIT + 4 * vl), limit)


def scenario_resets(test):
    model = IbufReference()
    partner0, partner1 = Partner(model, 0), Partner(model, 1)
    model.write_register(port_address(0, CTRL), 0x10)
    set_limits(model, 0, 64, 16)
    model.write_register(port_address(1, CTRL), 0xE0)
    set_limits(model, 1, 320, 64)
    test.expect("port 0 on pair 0", enable_port(model, 0), OKAY)
    test.expect("port 1 on pairs 1 to 3", enable_port(model, 1), OKAY)
    for i in range(5):
        partner1.send(make_flit(i, vl=i % 4, group=1))
    partner0.send(make_flit(99, vl=0, group=0))
    model.grant(0, 0)
    partner0.drain()

    # register reset alone: port 1 still holds flits in pairs 1 to 3
    model.register_reset()
    test.expect("every port disabled", [model.ing_ready(0), model.ing_ready(1)], [False, False])
    test.expect("port 0 refused while port 1 holds pair 1", enable_port(model, 0), SLVERR)
    test.expect("mask write on an empty port", model.write_register(port_address(0, CTRL), 0x10), OKAY)
    test.expect("default pool on one pair", enable_port(model, 0), SLVERR)
    set_limits(model, 0, 64, 16)
    test.expect("port 0 on pair 0 again", enable_port(model, 0), OKAY)
    test.expect("ing_ready", model.ing_ready(0), True)
    for queue in range(4, 8):
        model.grant(1, queue)
        model.grant(1, queue)
    partner1.drain()
    test.expect("port 1 drained while disabled", model.ports[1].held(), 0)

    # core reset alone: flits and credits lost, registers kept, counters cleared
    partner0.send(make_flit(1, vl=2, group=3))
    model.offer(0, make_flit(2, vl=1, group=0, bad_sideband=True))
    test.expect("sideband parity counted", model.read_register(port_address(0, 0x24)), 1)
    model.core_reset()
    test.expect("flits lost", model.ports[0].held(), 0)
    test.expect("registers kept", model.read_register(port_address(0, CTRL)), 0x11)
    test.expect("counters cleared", model.read_register(port_address(0, 0x24)), 0)
    test.expect("no flit taken in reset", model.offer(0, make_flit(3, 0, 0), ready_before=True),
                NOT_READY)
    model.core_reset_end()
    test.expect("ing_ready after reset", model.ing_ready(0), True)
    partner0.watch()
    test.expect("partner reloads", partner0.vl_credits + [partner0.pool_credits],
                [16, 16, 16, 16, 64])


def scenario_grant_limit(test):
    model = IbufReference()
    partner = Partner(model, 0)
    enable_port(model, 0)

    # grants beyond fifteen to an empty queue are dropped, and the port goes on
    accepted = [model.grant(0, 3) for _ in range(17)]
    test.expect("fifteen grants held", accepted.count(True), GRANT_MAX)
    test.expect("two grants dropped", model.read_register(port_address(0, 0x30)), 2)
    test.expect("gnt_ready stays high", model.read_register(port_address(0, STATUS)) >> 4 & 1, 1)
    partner.send(make_flit(0x77, vl=3, group=1))
    test.expect("a flit of another queue of the VL is grantable", model.grant(0, 7), True)
    test.expect("and leaves", [flit_queue(flit) for flit in model.drain(0)], [7])

    # a read-out makes room for one more grant
    partner.send(make_flit(0x33, vl=3, group=0))
    partner.drain()
    test.expect("room after a read-out", model.grant(0, 3), True)
    test.expect("full again", model.grant(0, 3), False)


def scenario_stop_rules(test):
    model = IbufReference()
    partner = Partner(model, 0)
    status0 = port_address(0, STATUS)
    test.expect("a disabled empty port is stopped", model.read_register(status0) >> 5 & 1, 1)
    enable_port(model, 0)
    test.expect("an enabled port is not stopped", model.read_register(status0) >> 5 & 1, 0)
    partner.send(make_flit(0x10, vl=0, group=0))
    model.write_register(port_address(0, CTRL), 0x30)

    # a disabled port that holds a flit keeps its mask pairs and its limits
    test.expect("not stopped while holding", model.read_register(status0) >> 5 & 1, 0)
    test.expect("limit write before the stop", model.write_register(port_address(0, LIMIT), 40), SLVERR)
    test.expect("mask write before the stop", model.write_register(port_address(0, CTRL), 0x10), SLVERR)
    model.write_register(port_address(1, CTRL), 0x20)
    set_limits(model, 1, 64, 16)
    test.expect("port 1 on pair 1 of port 0's mask", enable_port(model, 1), SLVERR)

    # once it is drained the pairs are free
    model.grant(0, 0)
    partner.drain()
    test.expect("stopped after the drain", model.read_register(status0) >> 5 & 1, 1)
    test.expect("port 1 on pair 1 after the stop", enable_port(model, 1), OKAY)
    test.expect("port 0 mask write after the stop", model.write_register(port_address(0, CTRL), 0x10),
                OKAY)


SCENARIOS = [scenario_traffic, scenario_drops, scenario_register_rules, scenario_resets,
             scenario_grant_limit, scenario_stop_rules]


def self_test():
    test = SelfTest()
    for scenario in SCENARIOS:
        before = test.failures
        scenario(test)
        result = "ok" if test.failures == before else "FAILED"
        print(f"{scenario.__name__[len('scenario_'):]}: {result}")
    print(f"{test.checks} checks, {test.failures} failed")
    return 1 if test.failures else 0


def main():
    parser = argparse.ArgumentParser(description="Sorgue-IBUF reference model")
    parser.add_argument("--self-test", action="store_true", help="run the built-in scenarios")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
