#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : cycle-level emulation and bench vector scenarios
# ============================================================================

import argparse
import bisect
import collections
import copy
import dataclasses
import pathlib
import random
import sys

import rxd_model as model

REPOSITORY = pathlib.Path(__file__).resolve().parents[1]
CASES = REPOSITORY / "tests" / "cases"
GENERATOR = "model/gen_cases.py"

TAPS = model.FFE_TAPS
WORD = model.WORD_SAMPLES


class ScenarioError(Exception):
    """A scenario stepped outside the behaviour that the documents define."""


# ============================================================================
# Register map
# ============================================================================

ID = 0x000
CTRL = 0x004
IIR = 0x008
STEP = 0x00C
THR0 = 0x010
THR1 = 0x014
STATUS = 0x018
IIR_STATE = 0x01C
FFE_TAP = 0x040
FFE_NOW = 0x080
DFE_TAP = 0x0C0
DFE_NOW = 0x0C4
LA = 0x100

ID_VALUE = 0x52580100 | TAPS


def ffe_tap(i):
    return FFE_TAP + 4 * i


def ffe_now(i):
    return FFE_NOW + 4 * i


def la(t):
    return LA + 4 * t


# read-write registers: reset value and implemented bits
RW_REGISTERS = {
    CTRL: (0x00000008, 0x0000000F),
    IIR:  (0x00000004, 0x0000000F),
    STEP: (0x00000000, 0x00000F0F),
    THR0: (0x00000F80, 0x0FFF0FFF),
    THR1: (0x00400080, 0x03FF0FFF),
    DFE_TAP: (0x00000000, 0x0000FFFF),
}
for _i in range(TAPS):
    RW_REGISTERS[ffe_tap(_i)] = (0x40 if _i == model.PACKAGE["PRECURSORS"] else 0x00, 0x000000FF)
for _t in range(model.TILES):
    RW_REGISTERS[la(_t)] = (0x00000000, 0xFFFFFFFF)

# unmapped block whose address bits [5:2] run through every register index
ALIAS_BLOCK = 0x140

RO_REGISTERS = {ID, STATUS, IIR_STATE, DFE_NOW} | {ffe_now(i) for i in range(TAPS)}
CONFIG_REGISTERS = {CTRL, IIR, STEP, THR0, THR1} | {la(t) for t in range(model.TILES)}


def config_from_registers(values):
    ctrl = values[CTRL]
    step = values[STEP]
    thr0 = values[THR0]
    thr1 = values[THR1]
    lookahead = []
    for t in range(model.TILES):
        for q in range(4):
            lookahead.append((values[la(t)] >> (8 * q)) & 0xFF)
    return model.Config(
        mode=ctrl & 1,
        ffe_adapt=bool(ctrl & 2),
        dfe_adapt=bool(ctrl & 4),
        k=values[IIR] & 0xF,
        mu_f=step & 0xF,
        mu_d=(step >> 8) & 0xF,
        th_lo=model.signed(thr0, 12),
        th_mid=model.signed(thr0 >> 16, 12),
        th_hi=model.signed(thr1, 12),
        dl=(thr1 >> 16) & 0x3FF,
        lookahead=lookahead,
        ffe_taps=[values[ffe_tap(i)] & 0xFF for i in range(TAPS)],
        dfe_taps=[values[DFE_TAP] & 0xFF, (values[DFE_TAP] >> 8) & 0xFF])


# ============================================================================
# Reset and pipeline timing (core_clk edges)
# ============================================================================

OUTPUT_EDGE = 13          # symbols of a word captured at edge A load at A + 13
UPDATE_EDGE = 14          # IIR state and accumulators load at A + 14
CFG_APPLY = model.PACKAGE["CFG_APPLY"]
TAP_LOAD = CFG_APPLY - 1 + UPDATE_EDGE   # a tap write loads its accumulator at W + 21
RESET_REACH = 2           # G + 2: cfg_clk stopped, handshake outputs low
DATAPATH_RESET = 5        # G + 5: every datapath register reset
REGFILE_DEADLINE = 3      # register file out of reset by E + 3
READY_AFTER_CORE = model.PACKAGE["RELOAD_START"]
READY_AFTER_REGFILE = 125
CFG_RELEASE = 2           # X is the first cfg_clk edge at or after E + 2
STATUS_DELAY = 2          # RO views show the state after edge X - 2
MIN_RESET_PULSE = 6


# ============================================================================
# Expected tile clock gates (bits of gates.hex)
# ============================================================================

STAGES_CLOSED = 1         # no tile stage gate passes the edge
TILE_CLOSED = 2           # no tile entry or configuration gate passes it
ALL_OPEN = 4              # every tile gate passes it

# Edges are judged only well clear of what can open a gate. A word accepted
# at edge A is in a tile from its entry enable at A + 1 to its output at
# A + 11, a write performed at W loads the tiles by W + 19 and the gating
# enable acts on the next cycles, and the datapath leaves a core reset
# released at E at edge E + 5.
WORD_SPAN = (1, 11)
WRITE_REACH = 24
RESET_LEAVES = 5
GATE_MARGIN = 4


# ============================================================================
# Port vectors
# ============================================================================

@dataclasses.dataclass
class Inputs:
    core_rst_n: int = 0
    cfg_rst_n: int = 0
    adc_valid: int = 0
    adc_data: int = 0
    awaddr: int = 0
    awvalid: int = 0
    wdata: int = 0
    wstrb: int = 0
    wvalid: int = 0
    bready: int = 0
    araddr: int = 0
    arvalid: int = 0
    rready: int = 0

    def pack(self):
        value = self.core_rst_n
        for field, width in (("cfg_rst_n", 1), ("adc_valid", 1), ("adc_data", 448),
                             ("awaddr", 12), ("awvalid", 1), ("wdata", 32), ("wstrb", 4),
                             ("wvalid", 1), ("bready", 1), ("araddr", 12), ("arvalid", 1),
                             ("rready", 1)):
            value = (value << width) | (getattr(self, field) & ((1 << width) - 1))
        return value


@dataclasses.dataclass
class Outputs:
    cfg_phase: int = 0
    sym_valid: int = 0
    sym_data: int = 0
    awready: int = 0
    wready: int = 0
    bresp: int = 0
    bvalid: int = 0
    arready: int = 0
    rdata: int = 0
    rresp: int = 0
    rvalid: int = 0

    FIELDS = (("cfg_phase", 1), ("sym_valid", 1), ("sym_data", 128), ("awready", 1),
              ("wready", 1), ("bresp", 2), ("bvalid", 1), ("arready", 1), ("rdata", 32),
              ("rresp", 2), ("rvalid", 1))

    def pack(self):
        value = 0
        for field, width in self.FIELDS:
            value = (value << width) | (getattr(self, field) & ((1 << width) - 1))
        return value


INPUT_DIGITS = 129
OUTPUT_DIGITS = 43


def pack_word(samples):
    value = 0
    for j, sample in enumerate(samples):
        value |= (sample & 0x7F) << (7 * j)
    return value


def unpack_word(value):
    return [model.signed(value >> (7 * j), 7) for j in range(WORD)]


# ============================================================================
# Register file
# ============================================================================

class RegisterFile:
    def __init__(self):
        self.reset()

    def reset(self):
        self.values = {address: reset for address, (reset, _) in RW_REGISTERS.items()}

    def write(self, address, data, strobes):
        """Performs a write; returns the datapath effects for W + 8."""
        if address not in RW_REGISTERS:
            return []
        byte_mask = 0
        for byte in range(4):
            if strobes >> byte & 1:
                byte_mask |= 0xFF << (8 * byte)
        implemented = RW_REGISTERS[address][1]
        value = ((self.values[address] & ~byte_mask) | (data & byte_mask)) & implemented
        self.values[address] = value
        if address in CONFIG_REGISTERS:
            return [("config", address, value)]
        effects = []
        if address == DFE_TAP:
            if strobes & 1:
                effects.append(("dfe", 0, value & 0xFF))
            if strobes & 2:
                effects.append(("dfe", 1, (value >> 8) & 0xFF))
        elif strobes & 1:
            effects.append(("ffe", (address - FFE_TAP) // 4, value & 0xFF))
        return effects


# ============================================================================
# State seen by the RO registers
# ============================================================================

class Timeline:
    """Values that registers take at given edges, in edge order."""

    def __init__(self, value):
        self.edges = [-(1 << 30)]
        self.values = [value]

    def set(self, edge, value):
        if edge < self.edges[-1]:
            raise ScenarioError("timeline out of order")
        self.edges.append(edge)
        self.values.append(value)

    def cancel_from(self, edge):
        while len(self.edges) > 1 and self.edges[-1] >= edge:
            self.edges.pop()
            self.values.pop()

    def after(self, edge):
        return self.values[bisect.bisect_right(self.edges, edge) - 1]


@dataclasses.dataclass
class AcceptedWord:
    edge: int
    samples: list
    result: model.WordResult
    config: model.Config


@dataclasses.dataclass
class CoreReset:
    assert_edge: int
    release: int = None
    ready: int = None
    gating: int = None


# ============================================================================
# Cycle-level emulation of rxd_top
# ============================================================================

class Emulator:
    READ_BEFORE_WRITE = True

    def __init__(self):
        self.edge = 0
        self.phase = 0
        self.core_low = {}
        self.cfg_low = {}
        self.core_assert = None
        self.core_release = None
        self.cfg_assert = None
        self.cfg_release = None
        self.power_up_edge = None
        self.cfg_windows = []
        self.regfile_known = False
        self.ready_edge = None
        self.accept_until = None
        self.ready_waits = False
        self.registers = RegisterFile()
        self.working = None
        self.model = model.RxdModel()
        self.pending = collections.deque()
        self.symbols = {}
        self.sym_valid = 0
        self.sym_data = 0
        self.views = Timeline(None)
        self.ready_view = Timeline(0)
        self.uncertain = []
        self.awready = 0
        self.bvalid = 0
        self.arready = 0
        self.rvalid = 0
        self.rdata = 0
        self.rdata_uncertain = False
        self.accepted = []
        self.log = []
        self.reload_window = None
        self.core_resets = []
        self.gating_writes = []

    # ------------------------------------------------------------------------
    # outputs of the current cycle
    # ------------------------------------------------------------------------

    def outputs(self):
        line = self.edge
        forced = self._core_masked(line) or self._cfg_forced(line)
        handshake = 0 if forced else 1
        out = Outputs(
            cfg_phase=self.phase,
            sym_valid=self.sym_valid,
            sym_data=self.sym_data,
            awready=self.awready & handshake,
            wready=self.awready & handshake,
            bresp=0,
            bvalid=self.bvalid & handshake,
            arready=self.arready & handshake,
            rdata=self.rdata,
            rresp=0,
            rvalid=self.rvalid & handshake)
        mask = Outputs(**{field: (1 << width) - 1 for field, width in Outputs.FIELDS})
        control_known = self.power_up_edge is not None and line >= self.power_up_edge + RESET_REACH
        datapath_known = self.power_up_edge is not None and line >= self.power_up_edge + DATAPATH_RESET
        if not control_known:
            for field in ("cfg_phase", "awready", "wready", "bvalid", "arready", "rvalid"):
                setattr(mask, field, 0)
        if not datapath_known:
            mask.sym_valid = 0
            mask.sym_data = 0
        if not (control_known and out.bvalid):
            mask.bresp = 0
        if not (control_known and out.rvalid):
            mask.rdata = 0
            mask.rresp = 0
        elif self.rdata_uncertain:
            mask.rdata = 0
        return out, mask

    def _core_masked(self, line):
        return self.core_low.get(line - 2, False)

    def _core_forced(self, line):
        return self.core_low.get(line - 2, False) or self.core_low.get(line - 3, False)

    def _cfg_forced(self, line):
        # The mask changes only at an edge after which cfg_phase is low, so
        # when edge G + 3 is a cfg_clk edge it starts one cycle later.
        for start, end in self.cfg_windows:
            first = start + 1 if line == start and self.phase == 1 else start
            if line >= first and (end is None or line < end):
                return True
        return False

    def datapath_ready(self, edge):
        if self.accept_until is not None and edge < self.accept_until:
            return True
        return self.ready_edge is not None and edge >= self.ready_edge

    # ------------------------------------------------------------------------
    # one core_clk edge
    # ------------------------------------------------------------------------

    def clock(self, inputs):
        edge = self.edge + 1
        self._sample_resets(edge, inputs)

        cfg_edge = self.phase == 1
        self.phase = 0 if self._core_forced(edge) else 1 - self.phase

        if cfg_edge:
            self._cfg_edge(edge, inputs)
        if self.core_assert is not None and edge == self.core_assert + RESET_REACH:
            self._cancel_write(edge)
        self._datapath_edge(edge, inputs)
        self.edge = edge

    def _sample_resets(self, edge, inputs):
        core_low = not inputs.core_rst_n
        cfg_low = not inputs.cfg_rst_n
        first = edge == 1
        if first:
            if not (core_low and cfg_low):
                raise ScenarioError("a run starts with both resets low")
            self.power_up_edge = edge
        if core_low and (first or not self.core_low[edge - 1]):
            if self.core_release is not None and edge - self.core_release < MIN_RESET_PULSE:
                raise ScenarioError("core reset asserted too soon after its release")
            # The synchronized reset reaches the logic at G + 2, so a word
            # could still be accepted at G + 1 and write readies may rise there.
            self.accept_until = edge + RESET_REACH if self.datapath_ready(edge) else None
            self.core_resets.append(CoreReset(edge))
            self.core_assert = edge
            self.core_release = None
            self.ready_edge = None
            self.ready_waits = False
            self.ready_view.cancel_from(edge + RESET_REACH)
            self.ready_view.set(edge + RESET_REACH, 0)
        if not core_low and not first and self.core_low[edge - 1]:
            if edge - self.core_assert < MIN_RESET_PULSE:
                raise ScenarioError("core reset pulse too short")
            self.core_release = edge
            self.core_resets[-1].release = edge
        if cfg_low and (first or not self.cfg_low[edge - 1]):
            if not first and (self.awready or self.arready or inputs.awvalid or inputs.wvalid
                              or inputs.arvalid):
                raise ScenarioError("cfg reset while an address is being taken")
            if self.ready_edge is not None and self.ready_edge > edge - 8:
                raise ScenarioError("cfg reset during the reload")
            self.cfg_assert = edge
            self.cfg_release = None
            self.cfg_windows.append([edge + RESET_REACH, None])
        if not cfg_low and not first and self.cfg_low[edge - 1]:
            if edge - self.cfg_assert < MIN_RESET_PULSE:
                raise ScenarioError("cfg reset pulse too short")
            self.cfg_release = edge
        self.core_low[edge] = core_low
        self.cfg_low[edge] = cfg_low

    def _regfile_in_reset(self, edge):
        return self.cfg_assert is not None and edge > self.cfg_assert + RESET_REACH

    # ------------------------------------------------------------------------
    # register file and AXI4-Lite slave on cfg_clk edges
    # ------------------------------------------------------------------------

    def _cfg_edge(self, edge, inputs):
        if self._regfile_in_reset(edge):
            self.registers.reset()
            self.regfile_known = True
            self._reset_slave()
            if self.cfg_release is not None and edge >= self.cfg_release + CFG_RELEASE:
                self.cfg_windows[-1][1] = edge
                self.cfg_assert = None
                self.cfg_release = None
                self.log.append(("regfile_release", edge))
                if self.ready_waits:
                    self.ready_waits = False
                    self._set_ready(edge + READY_AFTER_REGFILE)
            return
        if not self.regfile_known:
            return
        self._slave(edge, inputs)

    def _reset_slave(self):
        self.awready = self.bvalid = self.arready = self.rvalid = 0
        self.rdata = 0
        self.rdata_uncertain = False

    def _cancel_write(self, edge):
        # Readies that rose at G + 1 are never sampled, because cfg_clk stops
        # before the write edge. The write waits for the datapath again.
        if self.awready:
            self.awready = 0
            self.log.append(("write_cancelled", edge))

    def _slave(self, edge, inputs):
        taking_write = self.awready
        taking_read = self.arready
        old_bvalid = self.bvalid
        old_rvalid = self.rvalid

        if taking_write and not (inputs.awvalid and inputs.wvalid):
            raise ScenarioError("master dropped a write before the write edge")
        if taking_read and not inputs.arvalid:
            raise ScenarioError("master dropped a read before the address edge")
        for address in ((inputs.awaddr,) if taking_write else ()) + ((inputs.araddr,) if taking_read else ()):
            if address & 3:
                raise ScenarioError("unaligned AXI address")

        if taking_read and self.READ_BEFORE_WRITE:
            self._take_read(edge, inputs.araddr)
        if taking_write:
            self._take_write(edge, inputs.awaddr, inputs.wdata, inputs.wstrb)
        if taking_read and not self.READ_BEFORE_WRITE:
            self._take_read(edge, inputs.araddr)

        self.arready = 0
        if not taking_read and inputs.arvalid and not old_rvalid:
            self.arready = 1
        if old_rvalid and inputs.rready:
            self.rvalid = 0

        self.awready = 0
        if not taking_write and inputs.awvalid and inputs.wvalid and not old_bvalid:
            if self.datapath_ready(edge):
                self.awready = 1
        if old_bvalid and inputs.bready:
            self.bvalid = 0

    def _take_read(self, edge, address):
        value, uncertain = self.read_register(address, edge)
        self.rdata = value
        self.rdata_uncertain = uncertain
        self.rvalid = 1
        self.log.append(("read", edge, address, value, uncertain))

    def _take_write(self, edge, address, data, strobes):
        effects = self.registers.write(address, data, strobes)
        if address == CTRL:
            self.gating_writes.append((edge, self.registers.values[CTRL] >> 3 & 1))
        for effect in effects:
            self.pending.append((edge + CFG_APPLY, edge) + effect)
        self.bvalid = 1
        self.log.append(("write", edge, address, data, strobes))

    def read_register(self, address, edge):
        state_edge = edge - STATUS_DELAY
        if address == ID:
            return ID_VALUE, False
        if address in RW_REGISTERS:
            return self.registers.values[address], False
        if address == STATUS:
            uncertain = (self.ready_edge is not None
                         and self.ready_edge - 3 <= state_edge <= self.ready_edge + 1)
            return self.ready_view.after(state_edge), uncertain
        if address in RO_REGISTERS:
            views = self.views.after(state_edge)
            if views is None:
                return 0, True
            if address == IIR_STATE:
                return views["iir_state"], False
            uncertain = any(address in addresses and start <= state_edge <= end
                            for addresses, start, end in self.uncertain)
            if address == DFE_NOW:
                return views["dfe_now"], uncertain
            return views["ffe_now"][(address - FFE_NOW) // 4], uncertain
        return 0, False

    # ------------------------------------------------------------------------
    # datapath on core_clk edges
    # ------------------------------------------------------------------------

    def _set_ready(self, ready):
        self.ready_edge = ready
        self.ready_view.cancel_from(ready - 1)
        self.ready_view.set(ready - 1, 1)
        self.log.append(("ready", ready))

    def _datapath_edge(self, edge, inputs):
        if self.core_assert is not None and edge == self.core_assert + DATAPATH_RESET:
            self._datapath_reset(edge)
        if (self.core_release is not None and edge == self.core_release + REGFILE_DEADLINE
                and self.ready_edge is None and not self.ready_waits):
            if self._regfile_in_reset(edge) or not self.regfile_known:
                self.ready_waits = True
            else:
                self._set_ready(self.core_release + READY_AFTER_CORE)
        if self.ready_edge is not None and edge == self.ready_edge:
            self._reload(edge)

        while self.pending and self.pending[0][0] == edge:
            self._apply(self.pending.popleft())
        if self.pending and self.pending[0][0] < edge:
            raise ScenarioError("configuration write missed its word boundary")

        if inputs.adc_valid and self.datapath_ready(edge):
            self._accept(edge, inputs.adc_data)

        if edge in self.symbols:
            self.sym_data = self.symbols.pop(edge)
            self.sym_valid = 1
        else:
            self.sym_valid = 0

    def _datapath_reset(self, edge):
        for line in [line for line in self.symbols if line >= edge]:
            del self.symbols[line]
        self.sym_data = 0
        self.views.cancel_from(edge)
        self.views.set(edge, {"ffe_now": [0] * TAPS, "dfe_now": 0, "iir_state": 0})
        self.reload_window = len(self.uncertain)
        self.uncertain.append((RO_REGISTERS - {ID, STATUS, IIR_STATE}, edge - 2, 1 << 30))
        self.pending.clear()
        self.accept_until = None
        self.log.append(("datapath_reset", edge))

    def _reload(self, edge):
        self.working = dict(self.registers.values)
        self.core_resets[-1].ready = edge
        self.core_resets[-1].gating = self.working[CTRL] >> 3 & 1
        self.model.reload(config_from_registers(self.working))
        views = model.status_views(self.model)
        self.views.set(edge, views)
        addresses, start, _ = self.uncertain[self.reload_window]
        self.uncertain[self.reload_window] = (addresses, start, edge + 1)
        self.log.append(("reload", edge, views))

    def _apply(self, item):
        edge, write_edge, kind, index, value = item
        if kind == "config":
            self.working[index] = value
            self.model.set_config(config_from_registers(self.working))
            return
        if kind == "ffe":
            self.model.write_ffe_tap(index, value)
        else:
            self.model.write_dfe_tap(index, value)

        # The model takes the write in front of the word captured at W + 8,
        # but the accumulator loads at W + 21. Every word captured before
        # W + 8 is processed by now, so the model holds the state after W + 21.
        self.views.set(write_edge + TAP_LOAD, model.status_views(self.model))

    def _accept(self, edge, data):
        samples = unpack_word(data)
        self.before_word(edge)
        config = self.model.config
        result = self.model.process_word(samples)
        self.accepted.append(AcceptedWord(edge, samples, result, config))
        self.symbols[edge + OUTPUT_EDGE] = result.sym_data
        self.views.set(edge + UPDATE_EDGE, model.status_views(self.model))

    def before_word(self, edge):
        """Hook for variants in the model tests."""


# ============================================================================
# AXI4-Lite master
# ============================================================================

@dataclasses.dataclass
class Transfer:
    kind: str
    address: int
    data: int = 0
    strobes: int = 0xF
    delay: int = 0
    seen: int = 0
    result: int = None
    done: bool = False
    lost: bool = False


class AxiMaster:
    """Raises valid, holds it until ready, and answers responses after a delay."""

    def __init__(self):
        self.write_queue = collections.deque()
        self.read_queue = collections.deque()
        self.write_address = None
        self.read_address = None
        self.write_response = collections.deque()
        self.read_response = collections.deque()
        self.driven = Inputs(bready=1, rready=1)
        self.last_outputs = None
        self.in_reset = False

    def reset(self):
        """Reset with the port: every transfer in flight is lost."""
        flight = (list(self.write_queue) + list(self.read_queue) + [self.write_address, self.read_address]
                  + list(self.write_response) + list(self.read_response))
        for transfer in flight:
            if transfer is not None:
                transfer.lost = True
        self.write_queue.clear()
        self.read_queue.clear()
        self.write_response.clear()
        self.read_response.clear()
        self.write_address = None
        self.read_address = None
        self.in_reset = True

    def release(self):
        self.in_reset = False

    def idle(self):
        return not (self.write_queue or self.read_queue or self.write_address
                    or self.read_address or self.write_response or self.read_response)

    def drive(self, line, outputs, allowed, write_allowed):
        previous = self.last_outputs
        driven = self.driven
        if previous is not None and previous.cfg_phase and not self.in_reset:
            self._handshakes(driven, previous)
        self.last_outputs = outputs
        if not allowed:
            return driven
        if self.in_reset:
            self.driven = Inputs()
            return self.driven

        result = dataclasses.replace(driven)
        if self.write_address is None and self.write_queue and write_allowed(line):
            self.write_address = self.write_queue.popleft()
        if self.read_address is None and self.read_queue:
            self.read_address = self.read_queue.popleft()

        transfer = self.write_address
        result.awvalid = result.wvalid = 1 if transfer else 0
        result.awaddr = transfer.address if transfer else 0
        result.wdata = transfer.data if transfer else 0
        result.wstrb = transfer.strobes if transfer else 0
        head = self.write_response[0] if self.write_response else None
        result.bready = 1 if head is None or head.seen >= head.delay else 0

        transfer = self.read_address
        result.arvalid = 1 if transfer else 0
        result.araddr = transfer.address if transfer else 0
        head = self.read_response[0] if self.read_response else None
        result.rready = 1 if head is None or head.seen >= head.delay else 0

        self.driven = result
        return result

    def _handshakes(self, driven, previous):
        if self.write_address and driven.awvalid and previous.awready:
            if not previous.wready:
                raise ScenarioError("awready without wready")
            self.write_response.append(self.write_address)
            self.write_address = None
        if self.write_response and previous.bvalid:
            head = self.write_response[0]
            if driven.bready:
                head.done = True
                self.write_response.popleft()
            else:
                head.seen += 1
        if self.read_address and driven.arvalid and previous.arready:
            self.read_response.append(self.read_address)
            self.read_address = None
        if self.read_response and previous.rvalid:
            head = self.read_response[0]
            if driven.rready:
                head.result = previous.rdata
                head.done = True
                self.read_response.popleft()
            else:
                head.seen += 1


# ============================================================================
# Stimulus
# ============================================================================

def clamp(value, low=-64, high=63):
    return max(low, min(high, value))


class SampleSource:
    """PAM4 or NRZ symbols through a short channel with a slow tail."""

    def __init__(self, rng, mode=model.PAM4, gain=16, post=(5, 2), tail=0.3, pole=0.97, noise=3):
        self.rng = rng
        self.mode = mode
        self.gain = gain
        self.post = post
        self.tail_gain = tail
        self.pole = pole
        self.noise = noise
        self.history = [0] * len(post)
        self.tail = 0.0

    def word(self):
        samples = []
        for _ in range(WORD):
            if self.mode == model.NRZ:
                symbol = self.rng.choice((-1, 1)) * 3
            else:
                symbol = self.rng.choice((-3, -1, 1, 3))
            self.tail = self.pole * self.tail + self.tail_gain * symbol
            value = self.gain * symbol
            for weight, past in zip(self.post, self.history):
                value += weight * past
            value += round(self.tail) + self.rng.randint(-self.noise, self.noise)
            self.history = [symbol] + self.history[:-1]
            samples.append(clamp(value))
        return samples

    def words(self, count):
        return [self.word() for _ in range(count)]


def constant_words(count, value):
    return [[value] * WORD for _ in range(count)]


def alternating_words(count, amplitude):
    return [[amplitude if j % 2 == 0 else -amplitude for j in range(WORD)] for _ in range(count)]


def partial_pattern(valid=83, period=200):
    """Exactly valid of every period cycles, spread evenly."""
    cycle = 0
    while True:
        position = cycle % period
        yield 1 if (position + 1) * valid // period > position * valid // period else 0
        cycle += 1


def full_pattern():
    while True:
        yield 1


class Feed:
    """Words on a valid pattern; invalid cycles hold the data or carry noise."""

    def __init__(self, words, pattern=None, rng=None):
        self.words = collections.deque(pack_word(w) for w in words)
        self.pattern = pattern if pattern is not None else full_pattern()
        self.rng = rng

    def __len__(self):
        return len(self.words)

    def extend(self, words):
        self.words.extend(pack_word(w) for w in words)

    def next_cycle(self):
        if self.words and next(self.pattern):
            return 1, self.words.popleft()
        if self.rng is not None:
            return 0, self.rng.getrandbits(448)
        return 0, None


# ============================================================================
# Run: one bench scenario
# ============================================================================

class Run:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.emulator = Emulator()
        self.master = AxiMaster()
        self.core_rst_n = 0
        self.cfg_rst_n = 0
        self.adc_data = 0
        self.lines = []
        self.transfers = []

    @property
    def line(self):
        return self.emulator.edge

    def write_allowed(self, line):
        ready = self.emulator.ready_edge
        return ready is not None and line >= ready + 4

    def step(self, valid=0, data=None):
        outputs, mask = self.emulator.outputs()
        axi = self.master.drive(self.line, outputs, outputs.cfg_phase == 0, self.write_allowed)
        if data is not None:
            self.adc_data = data
        inputs = dataclasses.replace(axi, core_rst_n=self.core_rst_n, cfg_rst_n=self.cfg_rst_n,
                                     adc_valid=valid, adc_data=self.adc_data)
        self.lines.append((inputs.pack(), outputs.pack(), mask.pack()))
        self.emulator.clock(inputs)

    # traffic
    def idle(self, cycles, rng=None):
        for _ in range(cycles):
            self.step(0, rng.getrandbits(448) if rng is not None else None)

    def stream(self, feed, cycles=None, words=None, until=None, limit=20000):
        start_words = len(feed)
        count = 0
        while True:
            if count >= limit:
                raise ScenarioError("stream ran past its limit")
            if cycles is not None and count >= cycles:
                break
            if words is not None and start_words - len(feed) >= words:
                break
            if until is not None and until():
                break
            if not feed.words and (words is not None or (cycles is None and until is None)):
                break
            self.step(*feed.next_cycle())
            count += 1

    # register access
    def write(self, address, data, strobes=0xF, delay=0):
        transfer = Transfer("write", address, data & 0xFFFFFFFF, strobes, delay)
        self.master.write_queue.append(transfer)
        self.transfers.append(transfer)
        return transfer

    def read(self, address, delay=0):
        transfer = Transfer("read", address, delay=delay)
        self.master.read_queue.append(transfer)
        self.transfers.append(transfer)
        return transfer

    def settle(self, feed=None, limit=5000):
        """Steps until every transfer is done and every write has reached the datapath."""
        for _ in range(limit):
            if self.master.idle() and not self.emulator.pending:
                return
            if feed is not None:
                self.step(*feed.next_cycle())
            else:
                self.step()
        raise ScenarioError("AXI transfers did not finish")

    def allowed_now(self):
        outputs, _ = self.emulator.outputs()
        return outputs.cfg_phase == 0

    def align(self, feed=None):
        while not self.allowed_now():
            if feed is not None:
                self.step(*feed.next_cycle())
            else:
                self.step()

    # resets
    def cfg_reset(self, low):
        """Drives cfg_rst_n; the master is reset with the port."""
        self.cfg_rst_n = 0 if low else 1
        if low:
            self.master.reset()
        else:
            self.master.release()

    def power_up(self, low=6, core_first=None, gap=30):
        for _ in range(low):
            self.step()
        if core_first is None:
            self.core_rst_n = self.cfg_rst_n = 1
        elif core_first:
            self.core_rst_n = 1
            self.idle(gap)
            self.align()
            self.cfg_rst_n = 1
        else:
            self.cfg_rst_n = 1
            self.idle(gap)
            self.core_rst_n = 1
        self.wait_ready()

    def wait_ready(self, feed=None):
        while not (self.emulator.ready_edge is not None and self.line >= self.emulator.ready_edge + 4):
            if feed is not None:
                self.step(*feed.next_cycle())
            else:
                self.step()

    def drain(self, cycles=24):
        self.settle()
        self.idle(cycles)

    # register programming
    def program(self, settings):
        for address, value in settings:
            self.write(address, value)

    # result
    def words(self):
        return self.emulator.accepted

    def symbol_stream(self):
        return [word.result.sym_data for word in self.emulator.accepted]

    def write_files(self, root):
        directory = root / self.name
        directory.mkdir(parents=True, exist_ok=True)
        cycles = len(self.lines)
        header = f"// {GENERATOR} generated this file: run {self.name}, {cycles} cycles\n"
        columns = ((0, "in.hex", INPUT_DIGITS), (1, "out.hex", OUTPUT_DIGITS),
                   (2, "mask.hex", OUTPUT_DIGITS))
        sizes = {}
        for index, filename, digits in columns:
            text = header + "".join(f"{line[index]:0{digits}x}\n" for line in self.lines)
            (directory / filename).write_text(text)
            sizes[filename] = len(text)
        text = header + "".join(f"{bits:x}\n" for bits in self.gate_expectations())
        (directory / "gates.hex").write_text(text)
        sizes["gates.hex"] = len(text)
        text = header + f"{cycles:08x}\n"
        (directory / "count.hex").write_text(text)
        sizes["count.hex"] = len(text)
        return sizes

    def gating_known(self):
        """The working copy of the gating enable at each edge, None where open."""
        cycles = len(self.lines)
        emulator = self.emulator
        events = collections.defaultdict(list)
        for edge, gating in emulator.gating_writes:
            events[edge].append(("write", gating))
        for reset in emulator.core_resets:
            events[reset.assert_edge].append(("reset", reset))

        # The working copy follows a performed write, a core reset, which
        # sets it to its reset value (enabled) until the reload, and the
        # reload. It is taken as known across a core reset only where it
        # was enabled before and the reload enables it again.
        known = [None] * cycles
        value = None
        held = None
        reset_until = -1
        settled_from = 0
        for edge in range(cycles):
            for kind, item in events.get(edge, ()):
                if kind == "write":
                    if item != value:
                        for earlier in range(max(0, edge - GATE_MARGIN), edge):
                            known[earlier] = None
                        settled_from = max(settled_from, edge + WRITE_REACH + 1)
                        held = None
                    value = item
                else:
                    before = value if edge >= settled_from else None
                    held = before if before == 1 and item.gating == 1 else None
                    reset_until = item.ready + GATE_MARGIN if item.ready is not None else cycles
                    value = item.gating
            if edge <= reset_until:
                known[edge] = held
            elif edge >= settled_from:
                known[edge] = value
        return known

    def gate_expectations(self):
        """The bits of gates.hex for each line, judged at the edge before it."""
        cycles = len(self.lines)
        emulator = self.emulator
        stage_busy = [False] * cycles
        tile_busy = [False] * cycles
        resetting = [False] * cycles

        def mark(flags, first, last):
            for edge in range(max(0, first), min(cycles, last + 1)):
                flags[edge] = True

        for word in emulator.accepted:
            mark(stage_busy, word.edge + WORD_SPAN[0] - GATE_MARGIN, word.edge + WORD_SPAN[1] + GATE_MARGIN)
        for entry in emulator.log:
            if entry[0] == "write":
                mark(tile_busy, entry[1] - GATE_MARGIN, entry[1] + WRITE_REACH)
        for reset in emulator.core_resets:
            release = reset.release if reset.release is not None else cycles
            reloaded = reset.ready + GATE_MARGIN if reset.ready is not None else cycles
            mark(stage_busy, reset.assert_edge, release + RESET_LEAVES + GATE_MARGIN - 1)
            mark(tile_busy, reset.assert_edge, reloaded)
            mark(resetting, reset.assert_edge, reloaded)

        bits = []
        for edge, gating in enumerate(self.gating_known()):
            value = 0
            if gating == 1 and not stage_busy[edge]:
                value |= STAGES_CLOSED
                if not tile_busy[edge]:
                    value |= TILE_CLOSED
            if gating == 0 and not resetting[edge]:
                value |= ALL_OPEN
            bits.append(value)
        return bits

    def summary(self):
        reads = [e for e in self.emulator.log if e[0] == "read"]
        masked = sum(1 for e in reads if e[4])
        writes = sum(1 for e in self.emulator.log if e[0] == "write")
        gates = self.gate_expectations()
        closed = sum(1 for bits in gates if bits & TILE_CLOSED)
        stages = sum(1 for bits in gates if bits & STAGES_CLOSED)
        opened = sum(1 for bits in gates if bits & ALL_OPEN)
        return (f"{self.name:<14} {len(self.lines):6d} cycles {len(self.emulator.accepted):5d} words "
                f"{writes:4d} writes {len(reads):4d} reads ({masked} masked) "
                f"gates {stages}/{closed}/{opened}")


# ============================================================================
# Equalizer settings
# ============================================================================

def coefficient(value):
    return model.sm_encode(value)


BASE_FFE = [-3, 6, 64, -10, 6, -3, 2, -1, 1, 0]


def ffe_settings(values):
    return [(ffe_tap(i), coefficient(values[i] if i < len(values) else 0)) for i in range(TAPS)]


def la_settings(function):
    settings = []
    for t in range(model.TILES):
        word = 0
        for q in range(4):
            word |= coefficient(function(4 * t + q)) << (8 * q)
        settings.append((la(t), word))
    return settings


def ctrl(mode=model.PAM4, ffe_adapt=False, dfe_adapt=False, gating=True):
    return mode | ffe_adapt << 1 | dfe_adapt << 2 | gating << 3


def thr0(th_lo, th_mid):
    return (th_lo & 0xFFF) | (th_mid & 0xFFF) << 16


def thr1(th_hi, dl):
    return (th_hi & 0xFFF) | (dl & 0x3FF) << 16


def step_value(mu_f, mu_d):
    return mu_f | mu_d << 8


def dfe_value(h1, h2):
    return coefficient(h1) | coefficient(h2) << 8


def reference_lookahead(j):
    magnitude = 6 + (j * 37) % 29
    return -magnitude if j % 7 == 3 else magnitude


def reference_settings():
    return ([(CTRL, ctrl(model.PAM4, True, True)), (IIR, 5), (STEP, step_value(3, 4)),
             (THR0, thr0(-128, 0)), (THR1, thr1(128, 64)), (DFE_TAP, dfe_value(20, -3))]
            + ffe_settings(BASE_FFE) + la_settings(reference_lookahead))


# ============================================================================
# Scenarios
# ============================================================================

def expect(condition, message):
    if not condition:
        raise ScenarioError(message)


def status_reads(run):
    run.read(IIR_STATE)
    for i in range(TAPS):
        run.read(ffe_now(i))
    run.read(DFE_NOW)
    run.read(STATUS)


def scenario_workload(run):
    run.power_up()
    run.program(reference_settings())
    run.settle()
    source = SampleSource(run.rng)
    feed = Feed(source.words(1100))
    run.stream(feed)
    status_reads(run)
    run.drain()
    expect(len(run.words()) == 1100, "workload words")


def scenario_partial(run):
    run.power_up()
    run.program(reference_settings())
    run.settle()
    source = SampleSource(run.rng)
    feed = Feed(source.words(830), partial_pattern())
    run.stream(feed, cycles=2000)
    expect(not feed.words, "partial pattern left words")
    status_reads(run)
    run.drain()


def scenario_idle(run):
    run.power_up()
    run.program(reference_settings())
    run.settle()
    source = SampleSource(run.rng)
    run.stream(Feed(source.words(100)))
    run.idle(2000)


def scenario_bursts(run):
    run.power_up()
    run.program(reference_settings())
    run.settle()
    source = SampleSource(run.rng)
    lengths = [1, 3, 16, 33, 2, 64, 5, 47, 1, 20]
    gaps = [25, 40, 21, 64, 30, 23, 50, 27, 35, 60]
    first_edges = []
    for length, gap in zip(lengths, gaps):
        run.idle(gap, run.rng)
        first_edges.append(run.line + 1)
        run.stream(Feed(source.words(length)))

    # configuration written while idle, with the tiles' entry gates closed
    run.idle(30, run.rng)
    before = copy.deepcopy(run.emulator.model)
    run.write(THR0, thr0(-90, 14))
    run.write(THR1, thr1(150, 70))
    run.write(la(5), coefficient(100) | coefficient(-90) << 8 | coefficient(80) << 16 | coefficient(-120) << 24)
    run.settle()
    run.idle(30, run.rng)
    first_edges.append(run.line + 1)
    burst = len(run.words())
    run.stream(Feed(source.words(24)))
    run.drain()
    accepted = {word.edge for word in run.words()}
    expect(all(edge in accepted for edge in first_edges), "burst first words accepted")
    writes = [entry[1] for entry in run.emulator.log if entry[0] == "write"][-3:]
    words = run.words()[burst:]
    expect(run.emulator.registers.values[CTRL] & 0x8, "clock gating enabled")
    expect(writes[0] > run.words()[burst - 1].edge + UPDATE_EDGE
           and words[0].edge > writes[-1] + CFG_APPLY + UPDATE_EDGE, "writes landed while idle")
    old = [before.process_word(word.samples) for word in words]
    changed = {j // 4 for word, stale in zip(words, old) for j in range(WORD)
               if word.result.symbols[j] != stale.symbols[j]}
    expect(5 in changed and len(changed) >= 8, "burst after the idle writes depends on them")


ADAPT_WORDS = 83 * 15


def adapt_settings():
    return ([(CTRL, ctrl(model.PAM4, True, True)), (IIR, 4), (STEP, step_value(10, 11)),
             (THR0, thr0(-128, 0)), (THR1, thr1(128, 64)), (DFE_TAP, dfe_value(0, 0))]
            + ffe_settings([0, 0, 44, 0, 0, 0, 0, 0]) + la_settings(reference_lookahead))


def adapt_stream(seed):
    source = SampleSource(random.Random(seed), post=(7, -3), noise=2)
    return source.words(ADAPT_WORDS)


def adapt_checks(run):
    words = run.words()
    expect(len(words) == ADAPT_WORDS, "adaptation words")
    first = words[0].result
    last = words[-1].result
    change = max(abs(a - b) for a, b in zip(first.ffe_taps + first.dfe_taps,
                                             last.ffe_taps + last.dfe_taps))
    expect(change >= 4, "taps did not move under adaptation")


def scenario_adapt_full(run):
    run.power_up()
    run.program(adapt_settings())
    run.settle()
    run.stream(Feed(adapt_stream(1001)))
    run.idle(20)
    status_reads(run)
    run.drain()
    adapt_checks(run)


def scenario_adapt_partial(run):
    run.power_up()
    run.program(adapt_settings())
    run.settle()
    run.stream(Feed(adapt_stream(1001), partial_pattern(), run.rng))
    run.idle(20)
    status_reads(run)
    run.drain()
    adapt_checks(run)


# words before and after the reset behind closed gates, the idle stretch in
# front of it, and the least |S| that it must clear
GATED_RESET_WORDS = 200
GATED_RESET_IDLE = 40
GATED_RESET_STATE = 2048


def scenario_core_reset(run):
    run.power_up()
    run.program(reference_settings())
    run.settle()
    source = SampleSource(run.rng)
    feed = Feed(source.words(2000))
    run.stream(feed, words=300)

    # read held by the master, write readies rising at G + 1
    held = run.read(IIR_STATE, delay=1 << 20)
    run.stream(feed, until=lambda: held.seen >= 2)
    run.align(feed)
    waiting = run.write(THR1, thr1(112, 56))
    run.core_rst_n = 0
    first_assert = run.line + 1
    run.stream(feed, cycles=12)

    # access in the first cycle after the release
    run.core_rst_n = 1
    release_line = run.line
    run.read(STATUS)
    run.read(IIR_STATE)
    run.read(CTRL)
    run.stream(feed, cycles=8)
    held.delay = 0
    run.read(ffe_now(2))
    run.stream(feed, until=lambda: run.emulator.ready_edge is not None
               and run.line > run.emulator.ready_edge + 4)
    run.read(STATUS)
    run.stream(feed, until=lambda: waiting.done)
    readback = run.read(THR1)
    run.stream(feed, words=250)
    run.settle(feed)

    # write taken at the last cfg_clk edge before the reset
    run.align(feed)
    late = run.write(IIR, 6)
    run.step(*feed.next_cycle())
    run.core_rst_n = 0
    second_assert = run.line + 1
    run.stream(feed, cycles=10)
    run.core_rst_n = 1
    late_readback = run.read(IIR)
    run.wait_ready(feed)
    run.stream(feed, words=200)
    status_reads(run)
    run.settle(feed)
    run.drain()

    # Adapting traffic, then a reset after an idle stretch that has closed
    # every valid-gated clock. Only the reset in the gate enables can clear
    # S and the symbol register then.
    engine = run.emulator.model
    start = len(run.words())
    run.stream(Feed(source.words(4 * GATED_RESET_WORDS)),
               until=lambda: len(run.words()) >= start + GATED_RESET_WORDS
               and abs(engine.iir) >= GATED_RESET_STATE)
    last_word = run.words()[-1]
    run.idle(GATED_RESET_IDLE, run.rng)
    status_reads(run)
    run.settle()
    before_reset = copy.deepcopy(run.emulator.model)
    run.core_rst_n = 0
    third_assert = run.line + 1
    run.idle(10, run.rng)
    run.core_rst_n = 1
    third_release = run.line + 1
    cleared = [run.read(IIR_STATE), run.read(STATUS)]
    run.wait_ready()
    reloaded = [run.read(IIR_STATE)] + [run.read(ffe_now(i)) for i in range(TAPS)] + [run.read(DFE_NOW)]
    run.settle()
    run.stream(Feed(source.words(GATED_RESET_WORDS)))
    status_reads(run)
    run.settle()
    run.drain()

    log = run.emulator.log
    expect(held.done, "held read completed")
    release = release_line + 1
    ready = [entry[1] for entry in log if entry[0] == "ready"]
    expect(len(ready) == 4 and ready[1] == release + READY_AFTER_CORE, "ready after core reset")
    lost = [w for w in run.words() if w.edge >= release + READY_AFTER_CORE]
    expect(lost and lost[0].edge == release + READY_AFTER_CORE, "first word after the reload")
    cancelled = [entry[1] for entry in log if entry[0] == "write_cancelled"]
    expect(cancelled == [first_assert + RESET_REACH], "write readies cancelled by the core reset")
    taken = [entry[1] for entry in log if entry[0] == "write" and entry[2] == THR1 and entry[1] > first_assert]
    expect(len(taken) == 1 and ready[1] <= taken[0] < ready[1] + 4, "cancelled write taken once when ready")
    expect(readback.result == thr1(112, 56), "cancelled write read back")
    applied = [w for w in run.words() if w.edge >= taken[0] + CFG_APPLY and w.edge < second_assert]
    expect(applied and all(w.config.th_hi == 112 for w in applied), "cancelled write reached the datapath")
    late_edges = [entry[1] for entry in log if entry[0] == "write" and entry[2] == IIR and entry[1] > ready[1]]
    expect(late.done and late_edges == [second_assert + RESET_REACH], "write taken at the last cfg_clk edge")
    expect(late_readback.result == 6, "late write read back")
    expect(all(w.config.k == 6 for w in run.words() if w.edge >= ready[2]), "late write reloaded")

    # reset behind closed gates
    expect(last_word.config.ffe_adapt and last_word.config.dfe_adapt
           and run.emulator.registers.values[CTRL] & 0x8, "adapting with gating on before the gated reset")
    expect(third_assert > last_word.edge + UPDATE_EDGE + GATED_RESET_IDLE, "pipeline empty at the gated reset")
    expect(abs(before_reset.iir) >= GATED_RESET_STATE, "S far from zero at the gated reset")
    expect(last_word.result.sym_data != 0, "symbols held at the gated reset")
    expect(ready[3] == third_release + READY_AFTER_CORE, "ready after the gated reset")
    early = [entry[1] for entry in log if entry[0] == "read" and entry[2] == IIR_STATE
             and third_release < entry[1] < ready[3]]
    expect(len(early) == 1 and [t.result for t in cleared] == [0, 0], "S and ready read as cleared before the reload")
    stale = model.status_views(before_reset)["ffe_now"]
    loaded = [run.emulator.registers.values[ffe_tap(i)] for i in range(TAPS)]
    expect(reloaded[0].result == 0 and [t.result for t in reloaded[1:-1]] == loaded
           and loaded != stale, "accumulators read as reloaded after the gated reset")
    after_reset = [w for w in run.words() if w.edge >= ready[3]]
    expect(len(after_reset) == GATED_RESET_WORDS and after_reset[0].result.restart, "traffic after the gated reset")

    cut_tap_writes(run)
    tap_reload_phase(run)


# Tap writes cut by a core reset, one reset for each entry. A write is given
# by its register, its value and its load edge W + 21 counted from the
# datapath reset at G + 5. The last reset meets a write taken at G - 4 and one
# taken at G + 2, the last cfg_clk edge, so both loads fall after the release
# at G + 10.
CUT_RESET_CYCLES = 10
CUT_FFE = 3
CUT_WORDS = 16
CUT_RESETS = (
    (("ffe", -18, -1),),
    (("dfe", (28, -8), -1),),
    (("ffe", -4, 0),),
    (("dfe", (12, 4), 0),),
    (("ffe", -22, 1),),
    (("dfe", (33, -1), 1),),
    (("dfe", (17, -9), 12), ("ffe", -7, 18)),
)
CUT_AFTER = -15
CUT_AFTER_WORDS = 48


@dataclasses.dataclass
class CutReset:
    writes: tuple
    assert_edge: int
    release: int = None
    before: dict = None
    loaded: dict = None
    reads: list = None
    words: list = None


def cut_target(kind, value):
    if kind == "ffe":
        return ffe_tap(CUT_FFE), coefficient(value), ffe_now(CUT_FFE)
    return DFE_TAP, dfe_value(*value), DFE_NOW


def reload_changes_words(words, registers, address, old):
    """Whether the words after a reload differ with the old tap reloaded."""
    values = dict(registers)
    values[address] = old
    engine = model.RxdModel()
    engine.reload(config_from_registers(values))
    return any(engine.process_word(word.samples).sym_data != word.result.sym_data for word in words)


def cut_tap_writes(run):
    emulator = run.emulator
    source = SampleSource(run.rng)
    feed = Feed([])
    log_start = len(emulator.log)
    issued = []

    def tick():
        if not feed.words:
            feed.extend(source.words(16))
        run.step(*feed.next_cycle())

    def quiet():
        while not (run.master.idle() and not emulator.pending and run.allowed_now()):
            tick()

    # Adaptation off keeps the accumulators on the written values, so every
    # status read and every word after the reload shows them.
    run.write(CTRL, ctrl(model.PAM4, False, False))
    for _ in range(CUT_WORDS):
        tick()

    resets = []
    for writes in CUT_RESETS:
        quiet()
        first_write = run.line + TRANSFER_LEAD
        cut = CutReset(writes, first_write + TAP_LOAD - DATAPATH_RESET - writes[0][2])
        cut.before = dict(emulator.registers.values)
        for kind, value, _ in writes:
            address, data, _ = cut_target(kind, value)
            run.write(address, data)
        while run.line < cut.assert_edge - 1:
            tick()
        run.core_rst_n = 0
        for _ in range(CUT_RESET_CYCLES):
            tick()
        run.core_rst_n = 1
        cut.release = run.line + 1
        start = len(run.words())
        while not (emulator.ready_edge is not None and run.line >= emulator.ready_edge + TRANSFER_LEAD):
            tick()
        cut.loaded = dict(emulator.working)
        cut.reads = []
        for kind, value, _ in writes:
            address, _, status = cut_target(kind, value)
            cut.reads.append((run.read(address), run.read(status)))
        issued += [transfer for pair in cut.reads for transfer in pair]
        while len(run.words()) < start + CUT_WORDS:
            tick()
        run.settle(feed)
        cut.words = run.words()[start:]
        resets.append(cut)

    # a write after the last reload still reaches its accumulator
    quiet()
    after_edge = run.line + TRANSFER_LEAD
    after_address, after_data, after_status = cut_target("ffe", CUT_AFTER)
    dfe_before = emulator.registers.values[DFE_TAP]
    stale = copy.deepcopy(emulator.model)
    start = len(run.words())
    run.write(after_address, after_data)
    while run.line < after_edge + TAP_LOAD + STATUS_DELAY + 1 - TRANSFER_LEAD:
        tick()
    after_reads = [run.read(after_status), run.read(DFE_NOW), run.read(after_address)]
    issued += after_reads
    while len(run.words()) < start + CUT_AFTER_WORDS:
        tick()
    run.settle(feed)
    run.drain()

    # every write, reset and reload where placed
    log = emulator.log[log_start:]
    taken = [entry for entry in log if entry[0] == "write"]
    planned = [cut_target(kind, value)[0] for cut in resets for kind, value, _ in cut.writes]
    planned = [CTRL] + planned + [after_address]
    values = [value for cut in resets for _, value, _ in cut.writes] + [CUT_AFTER]
    expect([entry[2] for entry in taken] == planned and len(set(values)) == len(values),
           "cut tap writes taken in order, each with its own value")
    expect([entry[1] for entry in log if entry[0] == "datapath_reset"]
           == [cut.assert_edge + DATAPATH_RESET for cut in resets]
           and [entry[1] for entry in log if entry[0] == "ready"]
           == [cut.release + READY_AFTER_CORE for cut in resets],
           "one datapath reset and one reload for each cut")
    number = 1
    for cut in resets:
        edges = [entry[1] for entry in taken[number:number + len(cut.writes)]]
        number += len(cut.writes)
        expect([edge + TAP_LOAD - cut.assert_edge - DATAPATH_RESET for edge in edges]
               == [offset for _, _, offset in cut.writes], "cut tap writes load where placed")
        expect(cut.release - cut.assert_edge == CUT_RESET_CYCLES
               and edges[-1] <= cut.assert_edge + RESET_REACH, "cut tap writes taken before the reset")
        if len(cut.writes) > 1:
            expect(edges[-1] == cut.assert_edge + RESET_REACH
                   and all(edge + TAP_LOAD > cut.release for edge in edges),
                   "tap loads after the release")

        # the model holds the write at G + 4 only where it loads before the reset
        views = emulator.views.after(cut.assert_edge + DATAPATH_RESET - 1)
        for (kind, value, offset), (register, now) in zip(cut.writes, cut.reads):
            address, data, _ = cut_target(kind, value)
            shown = views["ffe_now"][CUT_FFE] if kind == "ffe" else views["dfe_now"]
            expect(data not in (cut.before[address], RW_REGISTERS[address][0]) and cut.loaded[address] == data
                   and (shown == data) == (offset < 0), "cut tap write against the datapath reset")

            # written value back from the reload, in the reads and the words
            expect(register.result == data and now.result == data, "cut tap write reloaded")
            expect(reload_changes_words(cut.words, cut.loaded, address, cut.before[address]),
                   "words after the reload depend on the cut write")
        expect(len(cut.words) >= CUT_WORDS and cut.words[0].edge == cut.release + READY_AFTER_CORE
               and cut.words[0].result.restart, "words from the first edge after the reload")

    # every read compared, the one after the last write past its load
    reads = [entry for entry in log if entry[0] == "read"]
    expect(len(reads) == len(issued) and all(entry[2] == transfer.address and not entry[4]
                                             for entry, transfer in zip(reads, issued)),
           "cut phase reads compared")
    expect(taken[-1][1] == after_edge and reads[-3][1] - STATUS_DELAY > after_edge + TAP_LOAD
           and [transfer.result for transfer in after_reads] == [after_data, dfe_before, after_data],
           "write after the reload read back")
    words = run.words()[start:]
    expect(any(stale.process_word(word.samples).sym_data != word.result.sym_data for word in words),
           "words after the last write depend on it")


def nrz_settings():
    return ([(CTRL, ctrl(model.NRZ, True, True)), (IIR, 6), (STEP, step_value(6, 7)),
             (THR0, thr0(-300, 40)), (THR1, thr1(250, 96)), (DFE_TAP, dfe_value(16, -6))]
            + ffe_settings([2, -5, 56, -8, 3, 0, -1, 1, 0, 0])
            + la_settings(lambda j: 40 - j // 2))


def scenario_cfg_reset(run):
    run.power_up()
    run.program(nrz_settings())
    run.settle()
    source = SampleSource(run.rng, mode=model.NRZ, gain=14, post=(4, -2))
    feed = Feed(source.words(2000))
    run.stream(feed, words=250)
    mode_before = run.emulator.model.config.mode

    # read response waiting, once with G + 3 a cfg_clk edge and once without
    lost = []
    mask_late = []
    for shifted in (False, True):
        held = run.read(IIR_STATE, delay=1 << 20)
        run.stream(feed, until=lambda: held.seen >= 2)
        run.align(feed)
        if shifted:
            run.step(*feed.next_cycle())
        mask_late.append(run.allowed_now())
        run.cfg_reset(True)
        lost.append(held)
        run.stream(feed, cycles=12)
        run.align(feed)
        run.cfg_reset(False)
        if not shifted:
            for address in (CTRL, IIR, STEP, THR0, THR1, DFE_TAP, ffe_tap(2), la(0), la(15)):
                run.read(address)
            run.read(IIR_STATE)
            run.read(ffe_now(2))
            run.read(DFE_NOW)
        else:
            run.read(IIR_STATE)
            run.read(CTRL)
        run.stream(feed, words=150)
        run.settle(feed)

    # a completed write after the reset reaches the datapath
    run.write(IIR, 3)
    run.settle(feed)
    run.stream(feed, words=100)
    run.read(IIR)
    run.settle(feed)

    # write response waiting after the write itself was performed
    held = run.write(DFE_TAP, dfe_value(10, -14), delay=1 << 20)
    run.stream(feed, until=lambda: held.seen >= 2)
    written = [entry for entry in run.emulator.log if entry[0] == "write"][-1]
    run.cfg_reset(True)
    lost.append(held)
    run.stream(feed, cycles=12)
    run.align(feed)
    run.cfg_reset(False)
    run.read(DFE_TAP)
    run.read(DFE_NOW)
    run.stream(feed, words=100)
    status_reads(run)
    run.settle(feed)
    run.drain()

    expect(mode_before == model.NRZ, "NRZ before the cfg reset")
    results = [w.result for w in run.words()]
    expect(all(r.mode == model.NRZ for r in results), "datapath left NRZ after the cfg reset")
    expect(sum(1 for r in results if r.restart) == 1, "datapath restarted after the cfg reset")
    expect(mask_late == [True, False], "cfg resets with and without G + 3 on a cfg_clk edge")
    expect(all(t.lost and not t.done for t in lost), "transfers lost in the cfg resets")
    expect(written[2] == DFE_TAP, "write performed before the reset")
    first = next(w for w in run.words() if w.edge >= written[1] + CFG_APPLY)
    step = 1 << first.config.mu_d
    loaded = [b - c * step for b, c in zip(first.result.dfe_accumulators, first.result.dfe_correlation)]
    expect(loaded == [10 << 16, -14 << 16], "lost response, write still applied")


def scenario_powerup(run):
    # core released first, then the register file
    for _ in range(6):
        run.step()
    run.core_rst_n = 1
    run.idle(30)
    run.align()
    run.cfg_rst_n = 1
    run.read(ID)
    run.read(CTRL)
    run.wait_ready()
    run.read(STATUS)
    run.program([(CTRL, ctrl(model.PAM4, False, True)), (DFE_TAP, dfe_value(18, 0))]
                + la_settings(reference_lookahead))
    run.settle()
    source = SampleSource(run.rng)
    feed = Feed(source.words(2000))
    run.stream(feed, words=200)

    # both asserted, released in the other order
    run.settle(feed)
    run.core_rst_n = 0
    run.cfg_reset(True)
    run.stream(feed, cycles=12)
    run.cfg_reset(False)
    run.read(CTRL)
    run.stream(feed, cycles=20)
    run.core_rst_n = 1
    run.read(STATUS)
    run.read(DFE_TAP)
    run.wait_ready(feed)
    run.stream(feed, words=200)
    run.program([(CTRL, ctrl(model.PAM4, True, True)), (STEP, step_value(5, 6))])
    run.settle(feed)
    run.stream(feed, words=150)
    status_reads(run)
    run.drain()
    ready = [entry[1] for entry in run.emulator.log if entry[0] == "ready"]
    expect(len(ready) == 2, "two ready edges")


# Inverted main cursor for the held queue phase, with negative zero on
# every other tap, and the largest lookahead magnitudes.
HELD_MAIN = -16
HELD_WORDS = 3 * model.TILES


def held_taps():
    return [coefficient(HELD_MAIN) if i == model.PACKAGE["PRECURSORS"] else 0x80 for i in range(TAPS)]


def held_lookahead(j):
    magnitude = 127 - j
    return -magnitude if j % 2 else magnitude


def held_state_word(run):
    """Samples that put v on 0 or -1 wherever one flipped bit of S_in moves the tail.

    With a single main cursor of -16 and no DFE taps, v[n] = -x[n - 2] - tail,
    so position j >= 2 of the word is set by sample j - 2.
    """
    engine = run.emulator.model
    state = model.tail_state(engine.iir_history, engine.word, engine.segment_start)
    lookahead = [model.sm_decode(code) for code in engine.config.lookahead]
    samples = [run.rng.randint(-64, 63) for _ in range(WORD)]
    used = set()
    bits = []
    for bit in range(16):
        flipped = model.signed(state ^ (1 << bit), 16)
        for j in range(2, WORD):
            tail = model.round_shift(state * lookahead[j], 12)
            moved = model.round_shift(flipped * lookahead[j], 12)
            value = -((0 if moved > tail else -1) + tail)
            if j in used or tail == moved or not -64 <= value <= 63:
                continue
            samples[j - 2] = value
            used.add(j)
            bits.append(bit)
            break
    return samples, bits


# Tap writes swept over the update of word 16m, captured at edge E. Offset k
# performs the write at W = E + k - 7, so it reaches the accumulators k
# edges after that update. The replaced word, counted from 16m, is the last
# one captured before W + 8. In the bubble load one invalid cycle precedes
# each word from 16m - 1 to 16m + 2.
SWEEP_OFFSETS = (-2, -1, 0, 1, 2)
SWEEP_REPLACED = {
    "full":    {-2: -2, -1: -1, 0: 0, 1: 1, 2: 2},
    "bubbles": {-2: -1, -1: -1, 0: 0, 1: 0, 2: 1},
}
SWEEP_BUBBLES   = (-1, 0, 1, 2)
SWEEP_PARITY    = 8
SWEEP_LEAD      = 14
SWEEP_STEP      = 12
SWEEP_FFE_ORDER = (2, 3, 1, 4, 0, 5, 6, 7, 8, 9)
SWEEP_DFE       = ((34, -11), (4, 9))

# A transfer driven in a cycle with cfg_phase low is taken 4 edges later, so
# the status read behind a write sees the state after W + 24, past the
# update that the write replaces.
TRANSFER_LEAD = 4
SWEEP_READ    = 22


def sweep_value(index, count):
    if index == model.PACKAGE["PRECURSORS"]:
        return (44, 86)[count % 2]
    return (20, -20)[count % 2]


def sweep_visible(results, config, boundary, replaced, kind, index, value):
    """Whether the taps in use after word 16m tell the write's word from word 16m."""
    if kind == "ffe":
        after = results[boundary].ffe_accumulators[index]
    else:
        after = results[boundary].dfe_accumulators[index]
    if replaced >= boundary:
        return model.tap_of(after) != value
    accumulator = value * 65536
    for word in range(replaced + 1, boundary + 1):
        result = results[word]
        if kind == "ffe" and config.ffe_adapt:
            accumulator = model.accumulate(accumulator, -result.ffe_correlation[index] << config.mu_f)
        if kind == "dfe" and config.dfe_adapt:
            accumulator = model.accumulate(accumulator, result.dfe_correlation[index] << config.mu_d)
    return model.tap_of(accumulator) != value


def tap_sweep(run, source):
    emulator = run.emulator
    engine = emulator.model
    open_cases = [(load, offset, kind) for load in SWEEP_REPLACED
                  for offset in SWEEP_OFFSETS for kind in ("ffe", "dfe")]
    cases = len(open_cases)
    samples = {}
    gaps = collections.Counter()
    actions = collections.defaultdict(list)
    copies = {}
    placed = []
    counts = collections.Counter()
    log_start = len(emulator.log)
    word_start = len(run.words())

    def sample(word):
        if word not in samples:
            samples[word] = source.word()
        return samples[word]

    def capture_edges(last):
        edges = {}
        line = run.line
        for word in range(engine.word, last + 1):
            line += gaps[word]
            edges[word] = line + 1
            line += 1
        return edges

    def cfg_edge(edge):
        return emulator.phase ^ ((edge - 1 - run.line) & 1) == 1

    def advance():
        for action in actions.pop(run.line, ()):
            if action[0] == "write":
                run.write(*action[1:])
            else:
                run.read(action[1])
        word = engine.word
        if gaps[word]:
            gaps[word] -= 1
            run.step(0, run.rng.getrandbits(448))
            return
        if word in copies:
            copies[word] = copy.deepcopy(engine)
        run.step(1, pack_word(sample(word)))

    # Correlations within an epoch do not depend on the accumulators, so a
    # copy of the model with the pending writes gives the words up to 16m.
    def predict(last):
        other = copy.deepcopy(engine)
        pending = list(emulator.pending)
        edges = capture_edges(last)
        results = {}
        for word in range(other.word, last + 1):
            while pending and pending[0][0] <= edges[word]:
                _, _, kind, index, value = pending.pop(0)
                expect(kind in ("ffe", "dfe"), "only tap writes during the sweep")
                if kind == "ffe":
                    other.write_ffe_tap(index, value)
                else:
                    other.write_dfe_tap(index, value)
            results[word] = other.process_word(sample(word))
        return results

    # one write a boundary, on the first open case that the taps can show
    boundary = model.EPOCH_WORDS * (engine.word // model.EPOCH_WORDS + 2)
    for _ in range(3 * cases):
        if not open_cases:
            break
        while engine.word < boundary - SWEEP_LEAD:
            advance()
        results = predict(boundary)
        choice = None
        for load, offset, kind in open_cases:
            replaced = boundary + SWEEP_REPLACED[load][offset]
            if kind == "ffe":
                order = SWEEP_FFE_ORDER[counts[kind] % TAPS:] + SWEEP_FFE_ORDER[:counts[kind] % TAPS]
                candidates = [(index, sweep_value(index, counts[kind])) for index in order]
            else:
                candidates = [(0, SWEEP_DFE[counts[kind] % 2][0])]
            for index, value in candidates:
                if sweep_visible(results, engine.config, boundary, replaced, kind, index, value):
                    choice = (load, offset, kind, index, value)
                    break
            if choice:
                break
        if choice is None:
            boundary += model.EPOCH_WORDS
            continue
        load, offset, kind, index, value = choice
        open_cases.remove((load, offset, kind))

        # invalid cycles, then the write edge on a cfg_clk edge
        if load == "bubbles":
            for delta in SWEEP_BUBBLES:
                gaps[boundary + delta] += 1
        edges = capture_edges(boundary)
        if not cfg_edge(edges[boundary] + offset - (CFG_APPLY - 1)):
            gaps[boundary - SWEEP_PARITY] += 1
            edges = capture_edges(boundary)
        performed = edges[boundary] + offset - (CFG_APPLY - 1)
        if kind == "ffe":
            write = (ffe_tap(index), coefficient(value), 0b0001)
            status = ffe_now(index)
        else:
            write = (DFE_TAP, dfe_value(*SWEEP_DFE[counts[kind] % 2]), 0b0011)
            status = DFE_NOW
        counts[kind] += 1
        actions[performed - TRANSFER_LEAD].append(("write",) + write)
        actions[performed + SWEEP_READ].append(("read", status))
        copies[boundary + model.EPOCH_WORDS] = None
        placed.append((boundary, (load, offset, kind), write))
        boundary += model.EPOCH_WORDS
    expect(not open_cases, "every sweep case found a boundary that shows it")

    # the epoch that the last write feeds, then the status registers
    while engine.word < placed[-1][0] + 2 * model.EPOCH_WORDS or actions:
        advance()
    status_reads(run)
    run.settle()

    # placement of every offset
    words = {entry.result.word: entry for entry in run.words()[word_start:]}
    log = emulator.log[log_start:]
    performed = [entry[1] for entry in log if entry[0] == "write"]
    expect(len(performed) == len(placed), "one sweep write a boundary")
    found = set()
    for (boundary, (load, offset, kind), _), write_edge in zip(placed, performed):
        capture = [words[boundary + delta].edge for delta in range(-2, 3)]
        spacing = [later - earlier for earlier, later in zip(capture, capture[1:])]
        replaced = max(word for word, entry in words.items() if entry.edge < write_edge + CFG_APPLY)
        landed = write_edge + CFG_APPLY - 1 - words[boundary].edge
        if (landed == offset and spacing == [1 if load == "full" else 2] * 4
                and replaced - boundary == SWEEP_REPLACED[load][offset]):
            found.add((load, offset, kind))
    expect(len(found) == cases, "tap writes swept over the update of word 16m")

    # Epoch m + 1 again with the other outcome of word 16m: its update kept
    # where the write replaces it, and the write in the shadow elsewhere.
    for (boundary, _, (address, data, strobes)), write_edge in zip(placed, performed):
        following = words[boundary + model.EPOCH_WORDS].result
        kept = words[boundary].result
        replaced = max(word for word, entry in words.items() if entry.edge < write_edge + CFG_APPLY)
        ffe = list(following.ffe_taps)
        dfe = list(following.dfe_taps)
        if address == DFE_TAP:
            for index in range(2):
                if strobes >> index & 1:
                    dfe[index] = (model.tap_of(kept.dfe_accumulators[index]) if replaced == boundary
                                  else model.sm_decode(data >> (8 * index) & 0xFF))
        else:
            index = (address - FFE_TAP) // 4
            ffe[index] = (model.tap_of(kept.ffe_accumulators[index]) if replaced == boundary
                          else model.sm_decode(data & 0xFF))
        expect((ffe, dfe) != (following.ffe_taps, following.dfe_taps),
               f"taps in use after word {boundary} show the sweep write")
        other = copies[boundary + model.EPOCH_WORDS]
        other.snapshot = (ffe, dfe)
        changed = 0
        for word in range(boundary + model.EPOCH_WORDS, boundary + 2 * model.EPOCH_WORDS):
            other.config = words[word].config
            changed += other.process_word(words[word].samples).sym_data != words[word].result.sym_data
        expect(changed > 0, f"symbols after word {boundary} show the sweep write")

    reads = [entry for entry in log if entry[0] == "read"]
    expect(len(reads) == len(placed) + TAPS + 3 and not any(entry[4] for entry in reads),
           "tap status reads behind the sweep writes compared")


# Tap writes, each followed by four tap status reads 6 edges apart, the
# most that the read handshake allows. A read sees the state after an even
# edge from W, so three writes whose first reads see W + 8, W + 10 and
# W + 12 cover every such edge from W + 8 to W + 24. Each write moves its
# tap far from where it stood, and the small steps move it by at most one
# unit before the last read.
PROBE_LOADS     = ("idle", "full", "bubbles")
PROBE_TARGETS   = (("ffe", 0b0001), ("dfe", 0b0001), ("dfe", 0b0010), ("dfe", 0b0011))
PROBE_FIRST     = (8, 10, 12)
PROBE_READS     = 4
PROBE_SPACING   = 6
PROBE_WINDOW    = range(8, 25, 2)
PROBE_STEP      = 6
PROBE_DISTANCE  = 24
PROBE_QUIET     = 40
PROBE_FFE_ORDER = (4, 0, 7, 3, 9, 1, 5, 8, 6)


@dataclasses.dataclass
class ProbeCase:
    load: str
    target: tuple
    first: int
    write_edge: int
    status: int
    written: dict
    kept: dict


def probe_far(tap):
    return tap - PROBE_DISTANCE if tap >= 0 else tap + PROBE_DISTANCE


def tap_status_probe(run):
    emulator = run.emulator
    engine = emulator.model
    source = SampleSource(run.rng)
    log_start = len(emulator.log)
    cases = []
    ffe_writes = 0

    def bubbles():
        while True:
            yield 1 if run.rng.random() < 0.5 else 0

    def tick(feed):
        if feed is None:
            run.step(0, run.rng.getrandbits(448))
            return
        if not feed.words:
            feed.extend(source.words(16))
        run.step(*feed.next_cycle())

    run.program([(CTRL, ctrl(model.PAM4, True, True)), (IIR, 5), (STEP, step_value(PROBE_STEP, PROBE_STEP)),
                 (THR0, thr0(-128, 0)), (THR1, thr1(128, 64)), (DFE_TAP, dfe_value(20, -3))]
                + ffe_settings(BASE_FFE) + la_settings(reference_lookahead))
    run.settle()
    run.idle(PROBE_QUIET, run.rng)

    for load in PROBE_LOADS:
        feed = None
        if load != "idle":
            feed = Feed([], full_pattern() if load == "full" else bubbles(), run.rng)
            for _ in range(PROBE_QUIET):
                tick(feed)
        for kind, strobes in PROBE_TARGETS:
            for first in PROBE_FIRST:
                while not (run.master.idle() and not emulator.pending and run.allowed_now()):
                    tick(feed)

                # far from the tap as it stands, also in the byte left out
                if kind == "ffe":
                    index = PROBE_FFE_ORDER[ffe_writes % len(PROBE_FFE_ORDER)]
                    ffe_writes += 1
                    value = probe_far(model.tap_of(engine.ffe_accumulators[index]))
                    address, data, status = ffe_tap(index), coefficient(value), ffe_now(index)
                    written, kept = {0: value}, {}
                else:
                    values = [probe_far(model.tap_of(b)) for b in engine.dfe_accumulators]
                    address, data, status = DFE_TAP, dfe_value(*values), DFE_NOW
                    written = {b: values[b] for b in range(2) if strobes >> b & 1}
                    kept = {b: values[b] for b in range(2) if not strobes >> b & 1}
                write_edge = run.line + TRANSFER_LEAD
                run.write(address, data, strobes)
                cases.append(ProbeCase(load, (kind, strobes), first, write_edge, status, written, kept))

                while run.line < write_edge + first + STATUS_DELAY - TRANSFER_LEAD:
                    tick(feed)
                for _ in range(PROBE_READS):
                    run.read(status)
        while not (run.master.idle() and not emulator.pending):
            tick(feed)

    # placement of every write and read
    log = emulator.log[log_start:]
    writes = [entry for entry in log if entry[0] == "write"][-len(cases):]
    reads = [entry for entry in log if entry[0] == "read"]
    expect([entry[1] for entry in writes] == [case.write_edge for case in cases]
           and len(reads) == PROBE_READS * len(cases), "probe writes and reads taken where placed")
    captured = {word.edge for word in run.words()}
    covered = collections.defaultdict(set)
    collisions = collections.Counter()
    for number, case in enumerate(cases):
        taken = reads[PROBE_READS * number:PROBE_READS * (number + 1)]
        offsets = [entry[1] - STATUS_DELAY - case.write_edge for entry in taken]
        expect(all(entry[2] == case.status and not entry[4] for entry in taken)
               and offsets == [case.first + PROBE_SPACING * n for n in range(PROBE_READS)],
               "probe reads compared at their edges")
        covered[case.load, case.target].update(offsets)

        # the old value up to W + 20, then the written one
        taps = [[model.sm_decode(entry[3] >> (8 * byte) & 0xFF) for entry in taken] for byte in range(2)]
        for byte, value in case.written.items():
            shown = [tap in (value - 1, value) for tap in taps[byte]]
            expect(shown == [offset > TAP_LOAD for offset in offsets],
                   f"reads of {case.status:#x} at W + {offsets} show the write from W + {TAP_LOAD + 1}")
        for byte, value in case.kept.items():
            expect(not any(tap in (value - 1, value) for tap in taps[byte]),
                   "probe write left the byte without strobe alone")

        # words from the update edge before W to the last read
        span = range(-UPDATE_EDGE, taken[-1][1] - case.write_edge + 1)
        words = [offset for offset in span if case.write_edge + offset in captured]
        if case.load == "idle":
            expect(not words, "link idle around the probe write")
        elif case.load == "full":
            expect(words == list(span), "probe write at full load")
        else:
            collisions[CFG_APPLY - 1 in words] += 1
    window = set(PROBE_WINDOW)
    expect(all(window <= covered[load, target] for load in PROBE_LOADS for target in PROBE_TARGETS),
           "probe reads see every state edge from W + 8 to W + 24")
    expect(collisions[True] > 0 and collisions[False] > 0,
           "probe writes with bubbles, with and without a word captured at W + 7")


def scenario_regs(run):
    run.power_up()

    # reset values
    addresses = ([ID, CTRL, IIR, STEP, THR0, THR1, STATUS, IIR_STATE]
                 + [ffe_tap(i) for i in range(TAPS)] + [ffe_now(i) for i in range(TAPS)]
                 + [DFE_TAP, DFE_NOW] + [la(t) for t in range(model.TILES)])
    unmapped = [0x020, 0x03C, 0x0C8, 0x0FC, 0x140, 0x800, 0xFFC]
    if TAPS < 16:
        unmapped += [ffe_tap(TAPS), ffe_now(TAPS)]
    for address in addresses + unmapped:
        run.read(address)
    run.settle()

    # every RW register with two patterns
    for pattern in (0xFFFFFFFF, 0xA5C3_5A3C):
        for address in sorted(RW_REGISTERS):
            run.write(address, pattern)
        run.settle()
        for address in sorted(RW_REGISTERS):
            run.read(address)
        run.settle()

    # byte strobes
    for address, data, strobes in ((THR0, 0x1234_5678, 0b0001), (THR0, 0x1234_5678, 0b0100),
                                   (THR1, 0x0000_0000, 0b1000), (la(3), 0x1122_3344, 0b1010),
                                   (DFE_TAP, 0x0000_1700, 0b0010), (ffe_tap(1), 0x0000_0055, 0b0010),
                                   (STEP, 0x0000_0102, 0b0000), (CTRL, 0xFFFF_FF00, 0b1110)):
        run.write(address, data, strobes)
        run.read(address)
    run.settle()

    # writes to RO registers and unmapped addresses are ignored
    for address in [ID, STATUS, IIR_STATE, DFE_NOW, ffe_now(0)] + unmapped[:4]:
        run.write(address, 0xFFFF_FFFF)
    run.settle()
    for address in [ID, STATUS, IIR_STATE, DFE_NOW, ffe_now(0), ffe_now(1)] + unmapped[:4]:
        run.read(address)
    run.settle()

    # read and write of one address at the same edge
    for address, data in ((CTRL, 0x0000_0003), (la(5), 0x0102_0304), (ffe_tap(3), 0x0000_0085)):
        run.settle()
        run.write(address, data)
        run.read(address)
        run.settle()
    pairs = collections.Counter((e[1], e[2]) for e in run.emulator.log if e[0] in ("read", "write"))
    expect(sum(1 for count in pairs.values() if count == 2) >= 3, "same-edge read and write")

    # tap writes against LMS updates with words in flight
    run.program(reference_settings()[:6] + ffe_settings(BASE_FFE))
    run.write(STEP, step_value(12, 12))
    run.settle()
    source = SampleSource(run.rng)
    feed = Feed(source.words(3000))
    run.stream(feed, words=80)
    run.write(ffe_tap(2), coefficient(70))
    run.read(ffe_now(2))
    run.settle(feed)
    run.stream(feed, words=5)
    run.write(DFE_TAP, dfe_value(-9, 4))
    run.write(CTRL, ctrl(model.PAM4, True, True, gating=False))
    run.settle(feed)
    for _ in range(6):
        run.read(ffe_now(2))
        run.read(DFE_NOW)
        run.stream(feed, words=7)
    run.write(ffe_tap(2), coefficient(60), strobes=0b0001)
    run.write(ffe_tap(0), coefficient(-20), strobes=0b0011)
    run.stream(feed, words=60)
    run.settle(feed)
    run.write(CTRL, ctrl(model.PAM4, True, True, gating=True))
    run.stream(feed, words=60)

    # thresholds out of order
    run.write(THR0, thr0(100, -60))
    run.write(THR1, thr1(-20, 70))
    run.stream(feed, words=40)
    run.settle(feed)
    status_reads(run)
    run.settle(feed)

    # unmapped writes on every register index, then every RW register once more
    kept = dict(run.emulator.registers.values)
    for index in range(16):
        run.write(ALIAS_BLOCK + 4 * index, 0x6B00_0000 | (0x0403 * index) << 8 | (0x91 + 3 * index))
    run.settle(feed)
    final = [run.read(address) for address in sorted(RW_REGISTERS)]
    run.settle(feed)
    run.drain()
    expect([t.result for t in final] == [kept[address] for address in sorted(RW_REGISTERS)],
           "unmapped writes left every RW register as it was")

    # tap writes swept over the update of word 16m, adapting
    run.program([(CTRL, ctrl(model.PAM4, True, True)), (IIR, 5), (STEP, step_value(SWEEP_STEP, SWEEP_STEP)),
                 (THR0, thr0(-128, 0)), (THR1, thr1(128, 64)), (DFE_TAP, dfe_value(20, -3))]
                + ffe_settings(BASE_FFE) + la_settings(reference_lookahead))
    run.settle()
    tap_sweep(run, source)
    run.drain()

    # Queue slots held with gating off, after an odd number of invalid cycles
    # since they loaded. Each word puts a position on a threshold for every
    # bit of S_in that moves some tail, so a held slot that changes shows in
    # the symbols. The tap writes land behind word 16m, so they replace its
    # update after the epoch shadow has taken it.
    while (run.emulator.model.word - 1) % model.EPOCH_WORDS != 0:
        run.stream(feed, words=1)
    run.settle()
    expect((run.emulator.model.word - 1) % model.EPOCH_WORDS == 0, "tap writes behind word 16m")
    run.program([(CTRL, ctrl(model.PAM4, gating=False)), (IIR, 1), (THR0, thr0(-128, 0)),
                 (THR1, thr1(128, 64)), (DFE_TAP, 0x8080)]
                + [(ffe_tap(i), code) for i, code in enumerate(held_taps())]
                + la_settings(held_lookahead))
    run.settle()
    run.read(ffe_tap(2))
    for i in range(TAPS):
        run.read(ffe_now(i))
    run.read(DFE_NOW)
    run.stream(feed, until=lambda: taps_in_use(run, [0, 0, HELD_MAIN], [0, 0]))
    run.settle(feed)
    start = len(run.words())
    covered = set()
    everything = {(slot, bit) for slot in range(16) for bit in range(16)}
    while len(run.words()) - start < HELD_WORDS or (covered < everything and len(run.words()) - start < 4 * HELD_WORDS):
        loaded = run.words()[-model.TAIL_DELAY].edge
        gap = run.rng.choice((0, 2)) + (run.line - loaded - model.TAIL_DELAY) % 2
        run.idle(gap, run.rng)
        slot = (run.emulator.model.word + 1) % 16
        samples, bits = held_state_word(run)
        run.step(1, pack_word(samples))
        held = run.words()[-1].edge - loaded - model.TAIL_DELAY
        covered.update((slot, bit) for bit in bits if held % 2)
    run.idle(20, run.rng)
    status_reads(run)
    run.settle()
    run.drain()
    phase = run.words()[start:]
    expect(len(phase) >= HELD_WORDS and not run.emulator.registers.values[CTRL] & 0x8
           and all(w.result.ffe_taps == [0, 0, HELD_MAIN] + [0] * (TAPS - 3) for w in phase),
           "held queue words with gating off and the inverted main cursor")
    expect(all((slot, bit) in covered for slot in range(16) for bit in range(16)),
           "every bit of every held queue slot reaches a threshold")

    # tap status reads over the edges at which a tap write lands
    tap_status_probe(run)
    run.drain()


def scenario_mode_change(run):
    run.power_up()
    run.program(reference_settings())
    run.settle()
    pam4 = SampleSource(run.rng)
    nrz = SampleSource(run.rng, mode=model.NRZ, gain=14, post=(4, -2))
    feed = Feed(pam4.words(200))
    run.stream(feed, words=190)

    # to NRZ, with settings following in flight
    run.write(CTRL, ctrl(model.NRZ, True, True))
    run.write(THR1, thr1(200, 90))
    run.write(IIR, 7)
    run.write(DFE_TAP, dfe_value(12, -5))
    feed.extend(nrz.words(300))
    run.stream(feed, words=250)

    # short NRZ-PAM4-NRZ bounce inside one epoch
    run.write(CTRL, ctrl(model.PAM4, True, True))
    run.write(CTRL, ctrl(model.NRZ, True, True))
    run.stream(feed, words=40)

    # back to PAM4 with new lookahead and steps
    run.write(CTRL, ctrl(model.PAM4, True, True))
    run.write(STEP, step_value(6, 7))
    run.write(la(0), 0x7F01_8203)
    run.write(THR0, thr0(-140, 4))
    feed.extend(pam4.words(300))
    run.stream(feed, words=300)
    run.settle(feed)
    status_reads(run)
    run.drain()
    restarts = [w.result.word for w in run.words() if w.result.restart]
    expect(len(restarts) == 5, f"mode restarts {restarts}")
    short = restarts[3] - restarts[2]
    expect(short < model.TAIL_DELAY, "bounce segment shorter than L")


UNIT_FFE = [0, 0, 16]

# distinct non-zero taps in every sign combination, with odd and even h2 - h1
NRZ_TAP_PAIRS = [(13, -6), (-10, 22), (7, 18), (-15, -4), (-27, 9), (30, -25)]


def unit_taps():
    return UNIT_FFE + [0] * (TAPS - len(UNIT_FFE))


# The lowest error point o(u) - 3 dl falls below -2048 in every state while
# z of the lowest symbols, near -192 with this FFE, stays under 2048 - 3 dl.
FAR_LEVEL = 720
FAR_FFE = [0, 0, 64]
FAR_DFE = [20, 0]


def far_point_hits(words):
    """Positions decided 0 whose error sign changes if the lowest point gains 2^11."""
    hits = collections.Counter()
    for word in words:
        result = word.result
        dl = word.config.dl
        if result.mode != model.PAM4 or not (word.config.ffe_adapt or word.config.dfe_adapt):
            continue
        for j in range(WORD):
            before = result.states[j]
            point = result.dfe_taps[0] * model.level(before, model.PAM4) - 3 * dl
            if (result.decisions[j] == 0 and point < -2048
                    and result.candidates[j][before] < 2048 - 3 * dl):
                hits[j // 4, before] += 1
    return hits


def taps_in_use(run, ffe, dfe):
    engine = run.emulator.model
    ffe = list(ffe) + [0] * (TAPS - len(ffe))
    return engine.word > 0 and engine.ffe_in_use == ffe and engine.dfe_in_use == list(dfe)


def nrz_boundary_words(run, h1, h2, count):
    """NRZ words whose v sits on the offset of the state in force, or one below.

    With the unit FFE and no tail, v[n] = x[n - 2], so the state at position
    m + 2 is known when sample m is chosen. Each choice first covers the pairs
    of tile, state and side that are still open.
    """
    last = run.words()[-1]
    state = last.result.states[-1]
    values = list(last.samples[-2:])
    covered = set()
    for m in range(count * WORD):
        decision = 1 if values[m] >= model.nrz_offset(h1, h2, state) else 0
        following = model.nrz_next(state, decision)
        second = 1 if values[m + 1] >= model.nrz_offset(h1, h2, following) else 0
        target = model.nrz_next(following, second)
        tile = (m + 2) % WORD // 4
        open_sides = [delta for delta in (0, -1) if (tile, target, delta) not in covered]
        if open_sides or run.rng.random() < 0.5:
            delta = run.rng.choice(open_sides or [0, -1])
            covered.add((tile, target, delta))
            values.append(model.nrz_offset(h1, h2, target) + delta)
        else:
            values.append(run.rng.randint(-64, 63))
        state = following
    return [values[2 + WORD * k:2 + WORD * (k + 1)] for k in range(count)]


def scenario_saturation(run):
    run.power_up()
    run.program([(CTRL, ctrl(model.PAM4)), (IIR, 15), (STEP, step_value(15, 15)),
                 (DFE_TAP, dfe_value(0, 0))]
                + ffe_settings([127] * TAPS)
                + [(la(0), 0x0302_8201), (la(9), 0x0000_8103)])
    run.settle()
    noise = random.Random(7)

    def level_words(count, value):
        return [[clamp(value + noise.randint(-4, 4)) for _ in range(WORD)] for _ in range(count)]

    # FFE sum and S at k = 15
    feed = Feed(level_words(40, 60) + level_words(50, -60))
    run.stream(feed)
    run.read(IIR_STATE)

    # S at k = 4, then small shifts
    run.write(IIR, 4)
    run.settle()
    feed = Feed(level_words(40, 60) + level_words(40, -60))
    run.stream(feed)
    run.read(IIR_STATE)
    for shift in (1, 0):
        run.write(IIR, shift)
        run.settle()
        run.stream(Feed(SampleSource(run.rng).words(16)))

    # accumulators at the largest steps
    run.write(IIR, 4)
    run.write(CTRL, ctrl(model.PAM4, True, True))
    run.settle()
    run.stream(Feed(level_words(60, 30) + level_words(60, -30)))
    run.write(CTRL, ctrl(model.PAM4))
    run.settle()
    status_reads(run)
    run.settle()

    # rounded decay in NRZ (DR-10): taps back to a plain main cursor, no tail
    run.program(ffe_settings([0, 0, 64]) + [(DFE_TAP, 0), (la(0), 0), (la(9), 0),
                                            (CTRL, ctrl(model.NRZ))])
    run.settle()
    run.stream(Feed(constant_words(40, 40)))
    run.stream(Feed(alternating_words(150, 40)))
    run.read(IIR_STATE)
    run.stream(Feed(constant_words(40, -40)))
    run.stream(Feed(alternating_words(150, 40)))
    run.read(IIR_STATE)
    run.settle()

    # NRZ offsets of every state met exactly, for several tap pairs
    run.program(ffe_settings(UNIT_FFE))
    nrz = SampleSource(run.rng, mode=model.NRZ, gain=10, post=(2, -1), tail=0, noise=4)
    for h1, h2 in NRZ_TAP_PAIRS:
        run.write(DFE_TAP, dfe_value(h1, h2))
        run.settle()
        run.stream(Feed(nrz.words(40)), until=lambda: taps_in_use(run, UNIT_FFE, [h1, h2]))
        run.stream(Feed(nrz_boundary_words(run, h1, h2, 12)))

    # saturated FFE sums at every position, sliced one step inside them
    run.program([(CTRL, ctrl(model.PAM4)), (THR0, thr0(-511, 0)), (THR1, thr1(511, 64)),
                 (DFE_TAP, 0)] + ffe_settings([127] * TAPS))
    run.settle()
    run.stream(Feed(SampleSource(run.rng).words(40)), until=lambda: taps_in_use(run, [127] * TAPS, [0, 0]))
    for level in (60, -60, 60, -60):
        run.stream(Feed(level_words(3, level)))
    run.stream(Feed([[noise.randint(-20, 20) for _ in range(WORD)] for _ in range(16)]))
    run.read(IIR_STATE)
    run.settle()

    # lowest error point below -2048 while adapting
    run.program([(THR0, thr0(-128, 0)), (THR1, thr1(128, FAR_LEVEL)), (STEP, step_value(8, 12)),
                 (DFE_TAP, dfe_value(*FAR_DFE))] + ffe_settings(FAR_FFE))
    run.settle()
    clean = SampleSource(run.rng, post=(5, 0), tail=0, noise=2)
    feed = Feed(clean.words(400))
    run.stream(feed, until=lambda: taps_in_use(run, FAR_FFE, FAR_DFE))
    run.write(CTRL, ctrl(model.PAM4, True, True))
    run.settle(feed)
    run.stream(feed, words=48)
    run.write(CTRL, ctrl(model.PAM4))
    run.settle(feed)
    run.stream(feed, words=40)
    status_reads(run)
    run.settle(feed)
    run.drain()

    results = [w.result for w in run.words()]
    values = [max(r.y) for r in results] + [min(r.y) for r in results]
    expect(511 in values and -512 in values, "FFE sum saturated both ways")
    states = [r.iir_state for r in results]
    expect(states.count(32767) > 0 and states.count(-32768) > 0, "S saturated both ways")
    ffe = [a for r in results for a in r.ffe_accumulators]
    dfe = [r.dfe_accumulators[0] for r in results]
    expect((1 << 23) - 1 in ffe and -(1 << 23) in ffe, "FFE accumulator saturated both ways")
    expect((1 << 23) - 1 in dfe and -(1 << 23) in dfe, "DFE accumulator saturated both ways")
    pairs = set(zip(states, states[1:]))
    expect((15, 14) in pairs and (-15, -14) in pairs, "rounded decay through +-15")

    hits = set()
    high = set()
    low = set()
    for word in run.words():
        result = word.result
        if any(result.tail):
            continue
        if result.mode == model.NRZ and result.ffe_taps == unit_taps():
            h1, h2 = result.dfe_taps
            for j in range(WORD):
                state = result.states[j]
                delta = result.v[j] - model.nrz_offset(h1, h2, state)
                if delta in (0, -1):
                    hits.add((h1, h2, j // 4, state, delta))
        if result.mode == model.PAM4 and result.dfe_taps == [0, 0]:
            for j in range(WORD):
                if result.v[j] == 511 == result.y[j] and word.config.th_hi == 511:
                    high.add(j)
                if result.v[j] == -512 == result.y[j] and word.config.th_lo == -511:
                    low.add(j)
    signs = {(h1 > 0, h2 > 0) for h1, h2 in NRZ_TAP_PAIRS}
    expect(all(h1 and h2 and h1 != h2 for h1, h2 in NRZ_TAP_PAIRS) and len(signs) == 4,
           "NRZ tap pairs distinct, non-zero, all sign combinations")
    expect(len(hits) == len(NRZ_TAP_PAIRS) * model.TILES * 4 * 2, "NRZ offsets met in every tile")
    expect(len(high) == WORD and len(low) == WORD, "FFE saturation sliced at every position")

    far = far_point_hits(run.words())
    expect(all(far[tile, state] >= 8 for tile in range(model.TILES) for state in range(4)),
           "lowest error point beyond -2048 met in every tile and state")

    lms_boundary_phase(run)
    lookahead_sign_phase(run)


# ============================================================================
# Faulty model variants
# ============================================================================

MODEL_CALLS = ("reload", "set_config", "write_ffe_tap", "write_dfe_tap", "process_word")
VIEW_CALLS = ("reload", "write_ffe_tap", "write_dfe_tap", "process_word")


def plain_copy(engine):
    other = copy.deepcopy(engine)
    for name in MODEL_CALLS:
        other.__dict__.pop(name, None)
    return other


def variant_of(engine, kind, fault):
    other = plain_copy(engine)
    other.__class__ = kind
    other.fault = fault
    return other


class AccumulatorFlip(model.RxdModel):
    """One accumulator bit inverted at the input of every LMS update."""

    def process_word(self, samples):
        config = self.config
        before = self.ffe_accumulators + self.dfe_accumulators
        result = super().process_word(samples)
        index, bit = self.fault
        flipped = model.signed(before[index] ^ (1 << bit), 24)
        if index < TAPS:
            step = -result.ffe_correlation[index] << config.mu_f if config.ffe_adapt else 0
            self.ffe_accumulators[index] = model.accumulate(flipped, step)
        else:
            step = result.dfe_correlation[index - TAPS] << config.mu_d if config.dfe_adapt else 0
            self.dfe_accumulators[index - TAPS] = model.accumulate(flipped, step)
        return result


class LookaheadFault(model.RxdModel):
    """One magnitude bit of a negative lookahead coefficient stuck at 0."""

    def process_word(self, samples):
        config = self.config
        position, bit = self.fault
        code = config.lookahead[position]
        if code & 0x80:
            lookahead = list(config.lookahead)
            lookahead[position] = code & ~(1 << bit)
            self.config = config.replace(lookahead=lookahead)
        try:
            return super().process_word(samples)
        finally:
            self.config = config


class TapConversionFault(model.RxdModel):
    """One magnitude bit stuck at 0 where a tap of one sign enters the taps in use."""

    def faulty(self, taps):
        _, sign, index, bit = self.fault
        taps = list(taps)
        if taps[index] * sign > 0:
            taps[index] = sign * (abs(taps[index]) & ~(1 << bit))
        return taps[:TAPS], taps[TAPS:]

    def reload(self, config):
        super().reload(config)
        if self.fault[0] == "reload":
            self.ffe_in_use, self.dfe_in_use = self.faulty(self.ffe_in_use + self.dfe_in_use)

    def process_word(self, samples):
        if self.snapshot_due and self.fault[0] == "epoch":
            accumulators = self.ffe_accumulators + self.dfe_accumulators
            self.snapshot = self.faulty([model.tap_of(a) for a in accumulators])
            self.snapshot_due = False
        return super().process_word(samples)


class ModelTrace:
    """The emulator's calls on its model, for replay on faulty variants."""

    def __init__(self, run):
        self.emulator = run.emulator
        self.log_start = len(run.emulator.log)
        engine = run.emulator.model
        self.start = plain_copy(engine)
        self.steps = []
        for name in MODEL_CALLS:
            setattr(engine, name, self.recorder(name, getattr(engine, name)))

    def recorder(self, name, method):
        def record(*arguments):
            result = method(*arguments)
            self.steps.append((name, copy.deepcopy(arguments), len(self.emulator.views.values), result))
            return result
        return record

    def stop(self):
        for name in MODEL_CALLS:
            self.emulator.model.__dict__.pop(name, None)

    def reads(self):
        """Status reads by the view index of the state that each one shows."""
        views = self.emulator.views
        shown = collections.defaultdict(list)
        for entry in self.emulator.log[self.log_start:]:
            if entry[0] == "read" and not entry[4] and entry[2] in RO_REGISTERS - {ID, STATUS}:
                index = bisect.bisect_right(views.edges, entry[1] - STATUS_DELAY) - 1
                shown[index].append((entry[2], entry[3]))
        return shown

    def segments(self):
        """Steps split in front of every reload."""
        parts = [[]]
        for step in self.steps:
            if step[0] == "reload" and parts[-1]:
                parts.append([])
            parts[-1].append(step)
        return parts


def status_value(views, address):
    if address == IIR_STATE:
        return views["iir_state"]
    if address == DFE_NOW:
        return views["dfe_now"]
    return views["ffe_now"][(address - FFE_NOW) // 4]


def replay_differs(variant, steps, reads=None):
    """Whether a variant changes the symbols of a word or a status read."""
    reads = reads or {}
    for name, arguments, index, result in steps:
        answer = getattr(variant, name)(*copy.deepcopy(arguments))
        if name == "process_word" and answer.sym_data != result.sym_data:
            return True
        if name in VIEW_CALLS and index in reads:
            views = model.status_views(variant)
            if any(status_value(views, address) != value for address, value in reads[index]):
                return True
    return False


# ============================================================================
# Small LMS steps from tap boundaries
# ============================================================================

# Every accumulator is written onto a multiple of 2^16 and then takes one
# word with the step 2 (C = 2 at mu = 0, or -2 for a DFE tap), so that its
# tap falls by one. Rounds at mu = 1 and 2 follow the same pattern.
BOUNDARY_FFE = [3, -6, 40, -8, 5, -4, 2, -3, 2, 1]
BOUNDARY_DFE = (10, -5)
BOUNDARY_SEARCH = 400
BOUNDARY_ROUNDS = 14


def boundary_targets(mode):
    targets = {i: 2 for i in range(TAPS)}
    targets[TAPS] = -2
    if mode == model.NRZ:
        targets[TAPS + 1] = -2
    return targets


def boundary_word(run, engine, targets, open_taps):
    """A word whose correlations meet the targets of as many open taps as can be found."""
    def score(samples):
        result = plain_copy(engine).process_word(samples)
        found = result.ffe_correlation + result.dfe_correlation
        hits = sum(1 for i, target in targets.items() if i in open_taps and found[i] == target)
        distance = sum(abs(found[i] - target) for i, target in targets.items() if i in open_taps)
        return hits, -distance

    samples = [run.rng.randint(-40, 40) for _ in range(WORD)]
    best = score(samples)
    for _ in range(BOUNDARY_SEARCH):
        trial = list(samples)
        trial[run.rng.randrange(WORD)] = run.rng.randint(-64, 63)
        value = score(trial)
        if value >= best:
            samples, best = trial, value
    return samples


def lms_boundary_phase(run):
    engine = run.emulator.model
    run.program([(THR0, thr0(-128, 0)), (THR1, thr1(128, 64)), (IIR, 4)])
    run.settle()
    trace = ModelTrace(run)
    open_taps = set(range(TAPS + 2))
    plan = [(model.PAM4, 1), (model.PAM4, 2)]
    rounds = 0
    while open_taps and rounds < BOUNDARY_ROUNDS:
        mode, mu = plan[rounds] if rounds < len(plan) else (
            (model.NRZ, 0) if open_taps == {TAPS + 1} else (model.PAM4, 0))
        rounds += 1
        run.program(ffe_settings(BOUNDARY_FFE) + [(DFE_TAP, dfe_value(*BOUNDARY_DFE)),
                                                   (STEP, step_value(mu, mu)),
                                                   (CTRL, ctrl(mode, True, True))])
        run.settle()
        targets = boundary_targets(mode)
        samples = boundary_word(run, engine, targets, open_taps)
        run.step(1, pack_word(samples))
        result = run.words()[-1].result
        found = result.ffe_correlation + result.dfe_correlation
        if mu == 0:
            open_taps -= {i for i, target in targets.items() if found[i] == target}
        run.idle(20)
        status_reads(run)
        run.settle()
    run.write(CTRL, ctrl(model.PAM4))
    run.settle()
    trace.stop()
    expect(not open_taps, f"no word with the smallest step for accumulators {sorted(open_taps)}")

    # every accumulator and bit but bit 0, which an even step never reaches
    reads = trace.reads()
    hidden = [(index, bit) for index in range(TAPS + 2) for bit in range(24)
              if not replay_differs(variant_of(trace.start, AccumulatorFlip, (index, bit)), trace.steps, reads)]
    expect(hidden == [(index, 0) for index in range(TAPS + 2)],
           f"accumulator bit flips not shown by the boundary rounds: {hidden}")


# ============================================================================
# Negative lookahead coefficients against a saturated S
# ============================================================================

# With the main cursor alone at 64, y = 4 x[n - 2], so each sample places v
# of the position two later. Each is chosen so that v lies on one side of a
# threshold and the tail with magnitude bit 0 cleared puts it on the other.
TAIL_CODE = 0xFF
TAIL_MAIN = [0, 0, 64]
TAIL_WORDS = 20
TAIL_DRIVE = 60
TAIL_THRESHOLDS = {1: (888, 1016, 1144), -1: (-1144, -1016, -888)}


def tail_sample(run, state, code, thresholds):
    tail = model.round_shift(state * model.sm_decode(code), 12)
    moved = model.round_shift(state * model.sm_decode(code & ~1), 12)
    choices = []
    for sample in range(-64, 64):
        y = model.ffe_output(TAIL_MAIN[2] * sample)
        if sum(y - tail >= t for t in thresholds) != sum(y - moved >= t for t in thresholds):
            choices.append(sample)
    return run.rng.choice(choices) if choices else run.rng.randint(-64, 63)


def tail_edge_word(run, thresholds):
    engine = run.emulator.model
    codes = engine.config.lookahead
    word = engine.word
    now = model.tail_state(engine.iir_history, word, engine.segment_start)
    following = model.tail_state(engine.iir_history, word + 1, engine.segment_start)
    samples = []
    for index in range(WORD):
        position = index + 2
        state = now if position < WORD else following
        samples.append(tail_sample(run, state, codes[position % WORD], thresholds))
    return samples


def lookahead_sign_phase(run):
    engine = run.emulator.model
    limit = {1: 32767, -1: -32768}
    run.program([(CTRL, ctrl(model.PAM4)), (IIR, 15), (DFE_TAP, 0), (THR0, thr0(*TAIL_THRESHOLDS[1][:2])),
                 (THR1, thr1(TAIL_THRESHOLDS[1][2], 64))]
                + ffe_settings(TAIL_MAIN) + la_settings(lambda j: model.sm_decode(TAIL_CODE)))
    run.settle()
    shown = {}
    for sign in (-1, 1):
        # drive S to its limit, sliced by the thresholds of the other sign
        run.stream(Feed(constant_words(400, sign * TAIL_DRIVE)), until=lambda: taps_in_use(run, TAIL_MAIN, [0, 0])
                   and model.tail_state(engine.iir_history, engine.word, engine.segment_start) == limit[sign])
        thresholds = TAIL_THRESHOLDS[sign]
        run.program([(THR0, thr0(*thresholds[:2])), (THR1, thr1(thresholds[2], 64))])
        run.settle()
        trace = ModelTrace(run)
        states = []
        for _ in range(TAIL_WORDS):
            states.append(model.tail_state(engine.iir_history, engine.word, engine.segment_start))
            run.step(1, pack_word(tail_edge_word(run, thresholds)))
        trace.stop()
        expect(all(abs(state) >= 32000 for state in states), "S held near its limit")
        shown[sign] = {(position, bit) for position in range(WORD) for bit in range(7)
                       if replay_differs(variant_of(trace.start, LookaheadFault, (position, bit)), trace.steps)}
    status_reads(run)
    run.settle()
    run.drain()
    every = {(position, bit) for position in range(WORD) for bit in range(7)}
    expect(all(shown[sign] == every for sign in shown),
           f"lookahead bits not shown: {sorted(every - shown[-1])} {sorted(every - shown[1])}")


# ============================================================================
# Taps of one sign through the reload and the epoch load
# ============================================================================

# Each round reloads every tap at one value and then runs three epochs with
# adaptation off: epoch 0 uses the reload's taps and the later ones the
# epoch load's. 85 and 42 together set every magnitude bit.
RELOAD_ROUNDS = ((model.PAM4, 85), (model.PAM4, -85), (model.PAM4, 42), (model.PAM4, -42),
                 (model.NRZ, 85), (model.NRZ, -85), (model.NRZ, 42), (model.NRZ, -42))
RELOAD_LIMIT = 5 * len(RELOAD_ROUNDS)
RELOAD_WORDS = 3 * model.EPOCH_WORDS
RELOAD_AMPLITUDE = 9


def tap_reload_phase(run):
    emulator = run.emulator
    rng = random.Random(run.rng.random())
    feed = Feed([])

    def tick():
        if not feed.words:
            feed.extend([[rng.randint(-RELOAD_AMPLITUDE, RELOAD_AMPLITUDE) for _ in range(WORD)]
                         for _ in range(16)])
        run.step(*feed.next_cycle())

    every = {(path, sign, index, bit) for path in ("reload", "epoch") for sign in (1, -1)
             for index in range(TAPS + 2) for bit in range(7)}
    open_faults = set(every)

    # B_2 is in use in NRZ only
    def shows(fault, mode, value):
        _, sign, index, bit = fault
        return sign * value > 0 and abs(value) >> bit & 1 and (mode == model.NRZ or index != TAPS + 1)

    for number in range(RELOAD_LIMIT):
        mode, value = RELOAD_ROUNDS[number % len(RELOAD_ROUNDS)]
        if not any(shows(fault, mode, value) for fault in open_faults):
            continue
        run.program(ffe_settings([value] * TAPS) + [(DFE_TAP, dfe_value(value, value)), (CTRL, ctrl(mode))])
        while not (run.master.idle() and not emulator.pending):
            tick()
        trace = ModelTrace(run)
        run.core_rst_n = 0
        for _ in range(CUT_RESET_CYCLES):
            tick()
        run.core_rst_n = 1
        start = len(run.words())
        while not (emulator.ready_edge is not None and run.line >= emulator.ready_edge):
            tick()
        while len(run.words()) < start + RELOAD_WORDS:
            tick()
        trace.stop()
        steps = trace.segments()[-1]
        expect(steps[0][0] == "reload" and steps[-1][0] == "process_word", "round from its reload")
        for fault in sorted(open_faults):
            if shows(fault, mode, value) and replay_differs(variant_of(trace.start, TapConversionFault, fault), steps):
                open_faults.discard(fault)
    run.settle(feed)
    run.drain()
    expect(not open_faults, f"tap conversions not shown: {sorted(open_faults)}")


SCENARIOS = {
    "workload": (scenario_workload, 11),
    "partial": (scenario_partial, 12),
    "idle": (scenario_idle, 13),
    "bursts": (scenario_bursts, 14),
    "adapt_full": (scenario_adapt_full, 15),
    "adapt_partial": (scenario_adapt_partial, 15),
    "core_reset": (scenario_core_reset, 17),
    "cfg_reset": (scenario_cfg_reset, 18),
    "powerup": (scenario_powerup, 19),
    "regs": (scenario_regs, 20),
    "mode_change": (scenario_mode_change, 21),
    "saturation": (scenario_saturation, 22),
}


def build(name):
    function, seed = SCENARIOS[name]
    run = Run(name, seed)
    function(run)
    return run


# ============================================================================
# Main
# ============================================================================

def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the bench vectors.")
    parser.add_argument("--out", type=pathlib.Path, default=CASES)
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    arguments = parser.parse_args(argv)
    names = arguments.runs or list(SCENARIOS)
    unknown = [name for name in names if name not in SCENARIOS]
    if unknown:
        parser.error(f"unknown runs: {' '.join(unknown)}")

    built = {}
    total = 0
    for name in names:
        run = build(name)
        sizes = run.write_files(arguments.out)
        total += sum(sizes.values())
        built[name] = run
        print(f"{run.summary()} {sum(sizes.values()) / 1e6:6.2f} MB")

    if "adapt_full" in built and "adapt_partial" in built:
        if built["adapt_full"].symbol_stream() != built["adapt_partial"].symbol_stream():
            raise ScenarioError("adapt_full and adapt_partial symbols differ")
    cycles = sum(len(run.lines) for run in built.values())
    print(f"{'total':<14} {cycles:6d} cycles {total / 1e6:.2f} MB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
