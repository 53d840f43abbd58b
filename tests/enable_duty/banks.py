# ==================================================================
# banks.py   SRAM ports and register banks probed for enable duty
# ==================================================================

import re
from dataclasses import dataclass, field

IDENTIFIER = re.compile(r"(?<![\w'.$])([A-Za-z_]\w*)")
SLICE = re.compile(r"^(.*)\[(\d+):(\d+)\]$")


def scoped(scope, text):
    """Prefixes every bare identifier of an expression with a hierarchy scope."""
    return IDENTIFIER.sub(lambda match: f"{scope}.{match.group(1)}", text)


@dataclass
class Reg:
    path: str
    netlist: tuple = None

    def netlist_range(self):
        if self.netlist:
            return self.netlist
        match = SLICE.match(self.path)
        if match:
            return (match.group(1), int(match.group(3)), int(match.group(2)))
        return (self.path, None, None)


@dataclass
class Part:
    label: str
    enable: str
    regs: list = field(default_factory=list)
    used: str = None


@dataclass
class Candidate:
    name: str
    kind: str
    clock: str
    load: str
    parts: list
    reset: str = "none"
    timing: str = "register"
    ahead: str = "no"
    note: str = ""
    macro: str = ""


CANDIDATES = []


def add(candidate):
    CANDIDATES.append(candidate)


def regs(scope, *names):
    return [Reg(f"{scope}.{name}") for name in names]


# ------------------------------------------------------------------
# SRAM ports
# ------------------------------------------------------------------

add(Candidate(
    "u_elastic0..3 read", "sram", "core", "ren_in = u_lane_readN.issue",
    [Part(f"u_elastic{lane}", f"u_elastic{lane}.u_ram.ren_in",
          used=f"u_lane_read{lane}.busy_q") for lane in range(4)],
    timing="decode", macro="fakeregfile_32x46",
    note="issue combines the fill flags, the slot and the head state of the lane"))

add(Candidate(
    "u_loading0..1 ce", "sram", "core", "ce_in = map read or shadow access",
    [Part(f"u_loading{bank}", f"u_loading{bank}.u_ram.ce_in",
          used=f"(u_tone_mapper.fetch_valid_q && u_loading_control.fetch_bank_q == 1'b{bank})"
               f" || (u_loading_control.reply_valid_q && u_loading_control.reply_read_q"
               f" && u_loading_control.reply_bank_q == 1'b{bank})")
     for bank in range(2)],
    timing="near", ahead="yes", macro="fakeram7_64x28",
    note="used counts reads whose data the mapper or the shadow reply takes; writes are never used"))

add(Candidate(
    "u_loading0..1 write", "share", "core", "ce_in && we_in",
    [Part(f"u_loading{bank}", f"u_loading{bank}.u_ram.ce_in && u_loading{bank}.u_ram.we_in")
     for bank in range(2)],
    timing="near", ahead="yes", macro="fakeram7_64x28",
    note="share of the ce cycles above; the same clock pin, so no saving of its own"))

for copy, lanes in ((0, "0] || u_ifft_input.lane_valid_q[1"), (1, "2] || u_ifft_input.lane_valid_q[3")):
    add(Candidate(
        f"u_reorder{copy} read", "sram", "core",
        "ren_in = read_run_q" + (" && word != 0" if copy == 0 else ""),
        [Part(f"u_reorder{copy}", f"u_ifft_input.u_reorder{copy}.u_ram.ren_in",
              used=f"u_ifft_input.lane_valid_q[{lanes}]")],
        timing="register" if copy == 1 else "near", ahead="yes", macro="fakeregfile_64x64",
        note="used counts reads whose lanes hold a written tone"))

for copy in range(2):
    add(Candidate(
        f"u_reorder{copy} write", "sram", "core", "wen_in = tone_valid",
        [Part(f"u_reorder{copy}", f"u_ifft_input.u_reorder{copy}.u_ram.wen_in")],
        timing="near", ahead="yes", macro="fakeregfile_64x64",
        note="tone_valid is tone_we and a six-bit compare of the tone number"))
    add(Candidate(
        f"u_reorder{copy} write, non-zero mask", "share", "core", "wen_in && |wmask_in",
        [Part(f"u_reorder{copy}",
              f"u_ifft_input.u_reorder{copy}.u_ram.wen_in && |u_ifft_input.u_reorder{copy}.u_ram.wmask_in")],
        timing="near", ahead="yes", macro="fakeregfile_64x64", note="share of the write cycles above"))

for buffer in range(2):
    add(Candidate(
        f"u_prefix{buffer} read", "sram", "core",
        f"ren_in = reading && read_buffer_q == {buffer}",
        [Part(f"u_prefix{buffer}", f"u_cyclic_prefix.u_prefix{buffer}.u_ram.ren_in",
              used=f"u_cyclic_prefix.clip_valid_q && u_cyclic_prefix.clip_active_q"
                   f" && u_cyclic_prefix.clip_buffer_q == 1'b{buffer}")],
        timing="decode", ahead="yes", macro="fakeregfile_64x64",
        note="reading is read_time_q < 36; used counts words of active symbols"))
    add(Candidate(
        f"u_prefix{buffer} write", "sram", "core",
        f"wen_in = write_enable_q && write_buffer_q == {buffer}",
        [Part(f"u_prefix{buffer}", f"u_cyclic_prefix.u_prefix{buffer}.u_ram.wen_in")],
        timing="near", ahead="yes", macro="fakeregfile_64x64"))

for lane in range(4):
    add(Candidate(
        f"u_elastic{lane} write", "sram", f"hrx{lane}", "wen_in = u_lane_rxN.write",
        [Part(f"u_elastic{lane}", f"u_elastic{lane}.u_ram.wen_in")],
        timing="decode", macro="fakeregfile_32x46",
        note="host clock; the pin is not on core_clk"))

# ------------------------------------------------------------------
# Front end: lane read sides, deskew, reassembly queue
# ------------------------------------------------------------------

LANE_READ_CLEAR = "!rst_n || !run_q || leave"


def lane_read_group(name, names, load, clear, **extra):
    parts = []
    for lane in range(4):
        scope = f"u_lane_read{lane}"
        enable = f"({load})" + (f" || {clear}" if clear else "")
        parts.append(Part(scope, scoped(scope, enable), regs(scope, *names)))
    add(Candidate(f"u_lane_read0..3.{name}", "bank", "core", load, parts, **extra))


lane_read_group("head_data_q", ["head_data_q"], "busy_q", None,
                timing="register", ahead="yes (issue)")
lane_read_group("rd_ptr_q, rd_gray_q, select_q", ["rd_ptr_q", "rd_gray_q", "select_q"], "issue",
                LANE_READ_CLEAR, reset=f"sync ({LANE_READ_CLEAR})", timing="decode", ahead="no")
lane_read_group("head_payload_q, head_marker_q", ["head_payload_q", "head_marker_q"], "busy_q",
                LANE_READ_CLEAR, reset=f"sync ({LANE_READ_CLEAR})", timing="decode",
                note="leave is in the clear")
lane_read_group("head_valid_q", ["head_valid_q"], "busy_q || issue || head_pop", LANE_READ_CLEAR,
                reset=f"sync ({LANE_READ_CLEAR})", timing="late",
                note="head_pop comes from the deskew decision over all four heads")
lane_read_group("started_q", ["started_q"], "fill_start_q", LANE_READ_CLEAR,
                reset=f"sync ({LANE_READ_CLEAR})", timing="decode")
lane_read_group("slot_pending_q", ["slot_pending_q"],
                "(slot_q && started_q) || (issue && slot_pending_q) || repeat_idle", LANE_READ_CLEAR,
                reset=f"sync ({LANE_READ_CLEAR})", timing="decode")
lane_read_group("rd_ready_q, run_q", ["rd_ready_q", "run_q"], "!rd_ready_q || !run_q || leave", "!rst_n",
                reset="sync (!rst_n)", timing="decode")

add(Candidate(
    "u_deskew.locked_q", "bank", "core", "take_marker || drop_markers",
    [Part("u_deskew", scoped("u_deskew", "take_marker || drop_markers || !rst_n"),
          regs("u_deskew", "locked_q"))],
    reset="sync (!rst_n)", timing="late", note="decisions over the four lane heads"))

add(Candidate(
    "u_deskew.first_q", "bank", "core", "take_marker || take_row || drop_markers",
    [Part("u_deskew", scoped("u_deskew", "take_marker || take_row || drop_markers || !rst_n"),
          regs("u_deskew", "first_q"))],
    reset="sync (!rst_n)", timing="late"))

add(Candidate(
    "u_deskew.hold_count_q, hold_done_q", "bank", "core", "!waiting || hold_expired || !hold_done_q",
    [Part("u_deskew", scoped("u_deskew", "!waiting || hold_expired || !hold_done_q || !rst_n"),
          regs("u_deskew", "hold_count_q", "hold_done_q"))],
    reset="sync (!rst_n)", timing="late",
    note="reloads zero in every cycle without a held marker"))

add(Candidate(
    "u_deskew.row_data_q, row_first_q", "free", "core", "none (candidate: take_row)",
    [Part("u_deskew", scoped("u_deskew", "take_row"), regs("u_deskew", "row_data_q", "row_first_q"))],
    timing="late", ahead="no",
    note="no enable in the RTL; the register is read only in the cycle after take_row"))

QUEUE = "u_reassembly_queue"

add(Candidate(
    f"{QUEUE}.rows_q[0..39]", "bank", "core", "push && write_ptr_q == row",
    [Part(f"[{row}]", scoped(QUEUE, f"push && write_ptr_q == 6'd{row}"), [Reg(f"{QUEUE}.rows_q[{row}]")])
     for row in range(40)],
    timing="decode", ahead="no",
    note="push is in_valid && accept && !full, all from registers; one gate per row"))

add(Candidate(
    f"{QUEUE}.out_row_q", "bank", "core", "pop || level_q == 0",
    [Part(QUEUE, scoped(QUEUE, "pop || level_q == 6'd0"), regs(QUEUE, "out_row_q"))],
    timing="late", ahead="no", note="pop takes row_ready from the gearbox"))

add(Candidate(
    f"{QUEUE}.write_ptr_q", "bank", "core", "push",
    [Part(QUEUE, scoped(QUEUE, "push || !rst_n"), regs(QUEUE, "write_ptr_q"))],
    reset="sync (!rst_n)", timing="decode"))

add(Candidate(
    f"{QUEUE}.read_next_q", "bank", "core", "pop",
    [Part(QUEUE, scoped(QUEUE, "pop || !rst_n"), regs(QUEUE, "read_next_q"))],
    reset="sync (!rst_n)", timing="late"))

add(Candidate(
    f"{QUEUE}.level_q", "bank", "core", "push != pop",
    [Part(QUEUE, scoped(QUEUE, "(push != pop) || !rst_n"), regs(QUEUE, "level_q"))],
    reset="sync (!rst_n)", timing="late"))

add(Candidate(
    f"{QUEUE}.out_valid_q", "bank", "core", "pop || push",
    [Part(QUEUE, scoped(QUEUE, "pop || push || !rst_n"), regs(QUEUE, "out_valid_q"))],
    reset="sync (!rst_n)", timing="late"))

# ------------------------------------------------------------------
# Shaping: gearbox
# ------------------------------------------------------------------

GEAR = "u_gearbox"

add(Candidate(
    f"{GEAR}.next_row_q", "bank", "core", "row_take",
    [Part(GEAR, scoped(GEAR, "row_take"), regs(GEAR, "next_row_q"))],
    timing="decode", ahead="no",
    note="row_take takes row_valid and row_first from the queue registers and take from the timer state"))

add(Candidate(
    f"{GEAR}.buffer_q", "bank", "core", "refill || (chunk_go && !pad_q)",
    [Part(GEAR, scoped(GEAR, "refill || (chunk_go && !pad_q)"), regs(GEAR, "buffer_q"))],
    timing="late", ahead="no",
    note="chunk_go selects the staging free flag of the target block (an 8-bit compare in the matcher)"))

add(Candidate(
    f"{GEAR}.stage_block, stage_data, stage_bits, stage_last", "bank", "core", "chunk_go",
    [Part(GEAR, scoped(GEAR, "chunk_go || !rst_n"),
          regs(GEAR, "stage_block", "stage_data", "stage_bits", "stage_last"))],
    reset="sync (!rst_n)", timing="late"))

add(Candidate(
    f"{GEAR}.block_index_q, block_left_q, block_open_q, triple_open_q", "bank", "core", "chunk_go",
    [Part(GEAR, scoped(GEAR, "chunk_go || !rst_n"),
          regs(GEAR, "block_index_q", "block_left_q", "block_open_q", "triple_open_q"))],
    reset="sync (!rst_n)", timing="late"))

add(Candidate(
    f"{GEAR}.buffer_bits_q", "bank", "core", "discarding || refill || (chunk_go && !pad_q)",
    [Part(GEAR, scoped(GEAR, "discarding || refill || (chunk_go && !pad_q) || !rst_n"),
          regs(GEAR, "buffer_bits_q"))],
    reset="sync (!rst_n)", timing="late"))

add(Candidate(
    f"{GEAR}.synced_q, next_valid_q", "bank", "core", "discarding || row_take || refill",
    [Part(GEAR, scoped(GEAR, "discarding || row_take || refill || !rst_n"),
          regs(GEAR, "synced_q", "next_valid_q"))],
    reset="sync (!rst_n)", timing="decode"))

add(Candidate(
    f"{GEAR}.starve_q", "bank", "core", "discarding || flush || !waiting || row_take || starve_q != 16383",
    [Part(GEAR, scoped(GEAR, "discarding || flush || !waiting || row_take || starve_q != 14'd16383 || !rst_n"),
          regs(GEAR, "starve_q"))],
    reset="sync (!rst_n)", timing="decode",
    note="reloads zero in every cycle while not waiting"))

add(Candidate(
    f"{GEAR}.pad_q", "bank", "core", "discarding || flush || (waiting && !row_take && starve_q == 16383)",
    [Part(GEAR, scoped(GEAR, "discarding || flush || (waiting && !row_take && starve_q == 14'd16383) || !rst_n"),
          regs(GEAR, "pad_q"))],
    reset="sync (!rst_n)", timing="decode"))

add(Candidate(
    f"{GEAR}.skip_q, skip_done_q", "bank", "core", "restart || (popping && !skip_done_q)",
    [Part(GEAR, scoped(GEAR, "restart || (popping && !skip_done_q) || !rst_n"),
          regs(GEAR, "skip_q", "skip_done_q"))],
    reset="sync (!rst_n)", timing="late",
    note="popping takes row_ready, as the queue's pop does"))

# ------------------------------------------------------------------
# Shaping: matchers
# ------------------------------------------------------------------

SHAPED_WORDS = 11
SIGN_WORDS = 4


def matcher_group(name, make_parts, **extra):
    parts = []
    for matcher in range(2):
        parts.extend(make_parts(matcher))
    add(Candidate(f"u_matcher0..1.{name}", "bank", "core", extra.pop("load"), parts, **extra))


def staging_words(matcher):
    scope = f"u_matcher{matcher}.u_staging"
    parts = []
    for block in range(3):
        for word in range(SHAPED_WORDS):
            low = block * 176 + word * 16
            enable = (f"g_block[{block}].take && (shaped_word == 4'd{word}"
                      f" || (shaped_spill && shaped_word == 4'd{(word - 1) & 15}))")
            bits = Reg(f"{scope}.shaped_q[{block}][{word}]", (f"{scope}.shaped_q", low, low + 15))
            parts.append(Part(f"m{matcher}.shaped_q[{block}][{word}]", scoped(scope, enable), [bits]))
    return parts


def staging_signs(matcher):
    scope = f"u_matcher{matcher}.u_staging"
    parts = []
    for block in range(3):
        for word in range(SIGN_WORDS):
            low = block * 64 + word * 16
            enable = (f"g_block[{block}].take && sign_reached && (sign_word == 4'd{word + 1}"
                      f" || (sign_spill && sign_word == 4'd{word}))")
            bits = Reg(f"{scope}.signs_q[{block}][{word}]", (f"{scope}.signs_q", low, low + 15))
            parts.append(Part(f"m{matcher}.signs_q[{block}][{word}]", scoped(scope, enable), [bits]))
    return parts


def staging_partials(matcher):
    scope = f"u_matcher{matcher}.u_staging"
    parts = []
    for block in range(3):
        bits = [Reg(f"{scope}.shaped_partial_q[{block}]", (f"{scope}.shaped_partial_q", block * 16, block * 16 + 15)),
                Reg(f"{scope}.sign_partial_q[{block}]", (f"{scope}.sign_partial_q", block * 16, block * 16 + 15))]
        parts.append(Part(f"m{matcher}.block{block}", scoped(scope, f"g_block[{block}].take"), bits))
    return parts


def staging_fill(matcher):
    scope = f"u_matcher{matcher}.u_staging"
    parts = []
    for block in range(3):
        bits = [Reg(f"{scope}.fill_q[{block}]", (f"{scope}.fill_q", block * 8, block * 8 + 7)),
                Reg(f"{scope}.full_q[{block}]", (f"{scope}.full_q", block, block))]
        parts.append(Part(f"m{matcher}.block{block}",
                          scoped(scope, f"g_block[{block}].take || release_all || !rst_n"), bits))
    return parts


matcher_group("u_staging.shaped_q[block][word]", staging_words,
              load="take && (shaped_word == w || (shaped_spill && shaped_word == w - 1))",
              timing="late", ahead="no",
              note="shaped_spill adds the fill offset and stage_bits; one gate per 16-bit word")
matcher_group("u_staging.signs_q[block][word]", staging_signs,
              load="take && sign_reached && (sign_word == w + 1 || (sign_spill && sign_word == w))",
              timing="late", ahead="no",
              note="sign_fill = fill + 16 - k, then a compare and the spill adder; one gate per word")
matcher_group("u_staging.shaped_partial_q, sign_partial_q", staging_partials, load="take",
              timing="decode", ahead="no",
              note="take is stage_valid && !full_q[stage_block] && stage_block == b, from gearbox registers")
matcher_group("u_staging.fill_q, full_q", staging_fill, load="take || release_all",
              reset="sync (!rst_n)", timing="late", note="release_all is load_triple of the decode loop")


def block_inputs(matcher):
    scope = f"u_matcher{matcher}"
    return [Part(f"m{matcher}", scoped(scope, "u_block_input.load"),
                 regs(f"{scope}.u_block_input", "shaped_q", "signs_q"))]


matcher_group("u_block_input.shaped_q, signs_q", block_inputs, load="load_triple = move && start",
              timing="late", ahead="no",
              note="move takes advance from the tone mapper (amp_valid of both matchers, due, flush_enable)")

LOOP = "u_decode_loop"
STAGE_REGS = {
    1: ["block1_q", "step1_q", "span1_q", "value1_q", "prefix1_q", "recip1_q", "position1_q"],
    2: ["block2_q", "step2_q", "quotient2_q", "value2_q", "below2_q", "prefix2_q", "last2_q",
        "position2_q", "sign2_q"],
    3: ["block3_q", "step3_q", "kept3_q", "next3_q", "above3_q", "prefix3_q", "position3_q"],
}


def loop_parts(names, enable):
    def make(matcher):
        scope = f"u_matcher{matcher}.{LOOP}"
        return [Part(f"m{matcher}", scoped(scope, enable), regs(scope, *names))]
    return make


for stage, names in STAGE_REGS.items():
    matcher_group(f"{LOOP} stage {stage} ({names[0]} .. {names[-1]})", loop_parts(names, "move"),
                  load="move = advance || !valid3_q", timing="late", ahead="no",
                  note="advance is (due || flush_enable) && amp_valid0 && amp_valid1 in the tone mapper")

matcher_group(f"{LOOP}.first_value_q", loop_parts(["first_value_q"], "load_triple"),
              load="load_triple", timing="late", ahead="no")
matcher_group(f"{LOOP}.amp3_q", loop_parts(["amp3_q"], "move || !rst_n"), load="move",
              reset="sync (!rst_n)", timing="late")
matcher_group(f"{LOOP}.valid1_q, valid2_q, valid3_q", loop_parts(["valid1_q", "valid2_q", "valid3_q"], "move || !rst_n"),
              load="move", reset="sync (!rst_n)", timing="late")
matcher_group(f"{LOOP}.inject_q", loop_parts(["inject_q"], "(move && inject) || !rst_n"),
              load="move && inject", reset="sync (!rst_n)", timing="late")

# ------------------------------------------------------------------
# Shaping: tone mapper, loading control, symbol timer
# ------------------------------------------------------------------

MAPPER = "u_tone_mapper"

add(Candidate(
    f"{MAPPER}.entry_tone_q, gain_1_q .. gain_7_q", "bank", "core", "fetch_valid_q",
    [Part(MAPPER, scoped(MAPPER, "fetch_valid_q"),
          regs(MAPPER, "entry_tone_q", "gain_1_q", "gain_3_q", "gain_5_q", "gain_7_q"))],
    timing="register", ahead="yes (read_valid_q)"))

add(Candidate(
    f"{MAPPER}.product_tone_q, sign_i_q, sign_q_q, product_i_q, product_q_q", "bank", "core", "due",
    [Part(MAPPER, scoped(MAPPER, "due"),
          regs(MAPPER, "product_tone_q", "sign_i_q", "sign_q_q", "product_i_q", "product_q_q"))],
    timing="near", ahead="yes (fetch_valid_q and the window state)", note="due = entry_valid_q && win_active"))

add(Candidate(
    f"{MAPPER}.tone_number, tone_i, tone_q", "bank", "core", "product_write_q",
    [Part(MAPPER, scoped(MAPPER, "product_write_q || !rst_n"), regs(MAPPER, "tone_number", "tone_i", "tone_q"))],
    reset="sync (!rst_n)", timing="register", ahead="yes"))

add(Candidate(
    f"{MAPPER}.read_bank_q, read_addr_q", "bank", "core", "read_due",
    [Part(MAPPER, scoped(MAPPER, "read_due || !rst_n"), regs(MAPPER, "read_bank_q", "read_addr_q"))],
    reset="sync (!rst_n)", timing="late", ahead="yes (from win_count_q)",
    note="read_due = lead_active && slot + lead_length >= 36, an adder and a compare"))

CONTROL = "u_loading_control"

add(Candidate(
    f"{CONTROL}.access_we_q, access_bank_q, access_addr_q, access_wdata_q", "bank", "core", "list_req",
    [Part(CONTROL, scoped(CONTROL, "list_req"),
          regs(CONTROL, "access_we_q", "access_bank_q", "access_addr_q", "access_wdata_q"))],
    timing="register", ahead="yes"))

add(Candidate(
    f"{CONTROL}.list_rdata_q", "bank", "core", "reply_valid_q && reply_read_q",
    [Part(CONTROL, scoped(CONTROL, "(reply_valid_q && reply_read_q) || !rst_n"), regs(CONTROL, "list_rdata_q"))],
    reset="sync (!rst_n)", timing="near", ahead="yes"))

add(Candidate(
    f"{CONTROL}.reply_read_q, reply_bank_q", "bank", "core", "access_valid_q",
    [Part(CONTROL, scoped(CONTROL, "access_valid_q"), regs(CONTROL, "reply_read_q", "reply_bank_q"))],
    timing="register", ahead="yes"))

add(Candidate(
    f"{CONTROL}.fetch_bank_q", "bank", "core", "read_valid",
    [Part(CONTROL, scoped(CONTROL, "read_valid"), regs(CONTROL, "fetch_bank_q"))],
    timing="register", ahead="yes"))

TIMER = "u_symbol_timer"

add(Candidate(
    f"{TIMER}.next_active_q, next_bank_q, next_length_q", "bank", "core", "decide",
    [Part(TIMER, scoped(TIMER, "decide || !rst_n"), regs(TIMER, "next_active_q", "next_bank_q", "next_length_q"))],
    reset="sync (!rst_n)", timing="decode", ahead="yes (win_count_q == 23)"))

add(Candidate(
    f"{TIMER}.lead_active_q, lead_bank_q, lead_length_q", "bank", "core", "lead_load",
    [Part(TIMER, scoped(TIMER, "lead_load || !rst_n"), regs(TIMER, "lead_active_q", "lead_bank_q", "lead_length_q"))],
    reset="sync (!rst_n)", timing="decode", ahead="yes (win_count_q == 31)"))

add(Candidate(
    f"{TIMER}.win_half_q, win_bank_q, win_active_q", "bank", "core", "new_window",
    [Part(TIMER, scoped(TIMER, "new_window || !rst_n"), regs(TIMER, "win_half_q", "win_bank_q", "win_active_q"))],
    reset="sync (!rst_n)", timing="decode", ahead="no (a new phase can stretch the window)",
    note="new_window = win_count_next == 0, which takes the frame sync phase"))

add(Candidate(
    f"{TIMER}.amp_count_q", "bank", "core", "map_advance",
    [Part(TIMER, scoped(TIMER, "map_advance || !rst_n"), regs(TIMER, "amp_count_q"))],
    reset="sync (!rst_n)", timing="late", note="map_advance is advance of the tone mapper"))

add(Candidate(
    f"{TIMER}.owed_q", "bank", "core", "gear_triple_done != triple_consumed",
    [Part(TIMER, scoped(TIMER, "(gear_triple_done != triple_consumed) || !rst_n"), regs(TIMER, "owed_q"))],
    reset="sync (!rst_n)", timing="late"))

# ------------------------------------------------------------------
# Transform: reorder control, IFFT tags, cyclic prefix
# ------------------------------------------------------------------

INPUT = "u_ifft_input"

add(Candidate(
    f"{INPUT}.tone_mask_q[0..1]", "free", "core", "none (candidate: clear || set of the half)",
    [Part(f"[{half}]", scoped(INPUT, f"g_mask[{half}].clear || g_mask[{half}].set"),
          [Reg(f"{INPUT}.tone_mask_q[{half}]")]) for half in range(2)],
    timing="near", ahead="no",
    note="no enable in the RTL; the register reloads itself, OR-ing in the bit of the tone written"))

add(Candidate(
    f"{INPUT}.write_half_q, write_bank_q", "bank", "core", "late_start",
    [Part(INPUT, scoped(INPUT, "late_start"), regs(INPUT, "write_half_q", "write_bank_q"))],
    timing="register", ahead="yes"))

add(Candidate(
    f"{INPUT}.write_active_q", "bank", "core", "late_start || write_phase_q == 35",
    [Part(INPUT, scoped(INPUT, "late_start || write_phase_q == 6'd35 || !rst_n"), regs(INPUT, "write_active_q"))],
    reset="sync (!rst_n)", timing="decode", ahead="yes"))

add(Candidate(
    f"{INPUT}.read_half_q, read_bank_q, read_active_q", "bank", "core", "write_phase_q == 35",
    [Part(INPUT, scoped(INPUT, "write_phase_q == 6'd35"), regs(INPUT, "read_half_q", "read_bank_q", "read_active_q"))],
    timing="decode", ahead="yes (write_phase_q == 34)"))

add(Candidate(
    f"{INPUT}.read_run_q", "bank", "core", "write_phase_q == 35 || read_count_q == 31",
    [Part(INPUT, scoped(INPUT, "write_phase_q == 6'd35 || read_count_q == 5'd31 || !rst_n"), regs(INPUT, "read_run_q"))],
    reset="sync (!rst_n)", timing="decode", ahead="yes"))

IFFT = "u_ifft"

add(Candidate(
    f"{IFFT} tags (first_tag_q, g_stage[3..7].tag_q, out_tag)", "bank", "core", "start of the stage",
    [Part("first_tag_q", scoped(IFFT, "in_start"), regs(IFFT, "first_tag_q"))]
    + [Part(f"g_stage[{stage}]", scoped(f"{IFFT}.g_stage[{stage}].u_stage", "in_start"),
            regs(f"{IFFT}.g_stage[{stage}].u_stage", "tag_q")) for stage in range(3, 8)]
    + [Part("out_tag", scoped(IFFT, "stage_start[8]"), regs(IFFT, "out_tag"))],
    timing="register", ahead="yes"))

PREFIX = "u_cyclic_prefix"

add(Candidate(
    f"{PREFIX}.pending_q, write_address_q[3:0]", "bank", "core", "write_time[0]",
    [Part(PREFIX, scoped(PREFIX, "write_time[0]"),
          [Reg(f"{PREFIX}.pending_q"), Reg(f"{PREFIX}.write_address_q[3:0]")])],
    timing="near", ahead="yes", note="write_time = sample_start ? 0 : write_time_q"))

add(Candidate(
    f"{PREFIX}.clip_active_q, clip_buffer_q, clip_high_q, clip_low_q", "bank", "core", "read_time_q == 0",
    [Part(PREFIX, scoped(PREFIX, "read_time_q == 6'd0"),
          regs(PREFIX, "clip_active_q", "clip_buffer_q", "clip_high_q", "clip_low_q"))],
    timing="decode", ahead="yes (read_launch)"))

add(Candidate(
    f"{PREFIX}.read_buffer_q, read_tag_q", "bank", "core", "read_launch",
    [Part(PREFIX, scoped(PREFIX, "read_launch"), regs(PREFIX, "read_buffer_q", "read_tag_q"))],
    timing="decode", ahead="yes (write_time_q == 32)", note="read_launch = write_time_q == 33"))

add(Candidate(
    f"{PREFIX}.write_tag_q", "bank", "core", "sample_start",
    [Part(PREFIX, scoped(PREFIX, "sample_start"), regs(PREFIX, "write_tag_q"))],
    timing="register", ahead="yes"))

add(Candidate(
    f"{PREFIX}.write_buffer_q", "bank", "core", "sample_start",
    [Part(PREFIX, scoped(PREFIX, "sample_start || !rst_n"), regs(PREFIX, "write_buffer_q"))],
    reset="sync (!rst_n)", timing="register", ahead="yes"))

# ------------------------------------------------------------------
# Register port: lane_regs (core_clk) and axi_slave (axi_clk)
# ------------------------------------------------------------------

REGS = "u_lane_regs"
REGS_CLEAR = "!rst_n || !axi_rst_n"
CONFIG = [
    ("run", "run", "12'h004", ""),
    ("irq_enable_q", "irq_enable_q", "12'h014", ""),
    ("length_bank0", "length_bank0", "12'h018", " && active_bank"),
    ("length_bank1", "length_bank1", "12'h018", " && !active_bank"),
    ("clip_bank0", "clip_bank0", "12'h01C", " && active_bank"),
    ("clip_bank1", "clip_bank1", "12'h01C", " && !active_bank"),
    ("comp0_counts[27:0]", "comp0_counts[27:0]", "12'h040", " && !comp_locked"),
    ("comp0_counts[55:28]", "comp0_counts[55:28]", "12'h044", " && !comp_locked"),
    ("comp0_k", "comp0_k", "12'h048", " && !comp_locked"),
    ("comp1_counts[27:0]", "comp1_counts[27:0]", "12'h050", " && !comp_locked"),
    ("comp1_counts[55:28]", "comp1_counts[55:28]", "12'h054", " && !comp_locked"),
    ("comp1_k", "comp1_k", "12'h058", " && !comp_locked"),
]

add(Candidate(
    f"{REGS} configuration (run .. comp1_k)", "bank", "core", "do_write && req_addr == register",
    [Part(label, scoped(REGS, f"(do_write && req_addr == {address}{extra}) || !rst_n"),
          [Reg(f"{REGS}.{path}")]) for label, path, address, extra in CONFIG],
    reset="sync (!rst_n), non-zero values", timing="decode", ahead="no",
    note="do_write and a 12-bit address compare; one gate per register"))

EXECUTE_ANSWER = "state_q == 2'd1 && !must_wait && (!is_list || (req_we && req_wstrb != 4'b1111))"
EXECUTE_LIST = "state_q == 2'd1 && !must_wait && is_list && !(req_we && req_wstrb != 4'b1111)"

add(Candidate(
    f"{REGS}.ans_toggle, ans_rdata, ans_err", "bank", "core", "answer in EXECUTE or LIST_WAIT",
    [Part(REGS, scoped(REGS, f"({EXECUTE_ANSWER}) || (state_q == 2'd2 && list_done) || {REGS_CLEAR}"),
          regs(REGS, "ans_toggle", "ans_rdata", "ans_err"))],
    reset=f"sync ({REGS_CLEAR})", timing="decode"))

add(Candidate(
    f"{REGS}.list_we, list_addr, list_wdata", "bank", "core", "list request in EXECUTE",
    [Part(REGS, scoped(REGS, f"({EXECUTE_LIST}) || {REGS_CLEAR}"), regs(REGS, "list_we", "list_addr", "list_wdata"))],
    reset=f"sync ({REGS_CLEAR})", timing="decode"))

add(Candidate(
    f"{REGS}.state_q", "bank", "core", "state change",
    [Part(REGS, scoped(REGS, "(state_q == 2'd0 && new_request) || (state_q == 2'd1 && !must_wait)"
                             f" || (state_q == 2'd2 && list_done) || state_q == 2'd3 || {REGS_CLEAR}"),
          regs(REGS, "state_q"))],
    reset=f"sync ({REGS_CLEAR})", timing="decode"))

add(Candidate(
    f"{REGS}.seen_toggle_q", "bank", "core", "state_q == IDLE && new_request",
    [Part(REGS, scoped(REGS, f"(state_q == 2'd0 && new_request) || {REGS_CLEAR}"), regs(REGS, "seen_toggle_q"))],
    reset=f"sync ({REGS_CLEAR})", timing="decode"))

AXI = "u_axi_slave"
AXI_CLEAR = "!rst_n || !core_rst_n"

add(Candidate(
    f"{AXI}.req_toggle, req_we, req_addr, req_wdata, req_wstrb", "bank", "axi", "start_write || start_read",
    [Part(AXI, scoped(AXI, f"start_write || start_read || {AXI_CLEAR}"),
          regs(AXI, "req_toggle", "req_we", "req_addr", "req_wdata", "req_wstrb"))],
    reset=f"sync ({AXI_CLEAR})", timing="near", ahead="no"))

add(Candidate(
    f"{AXI}.w_data_q, w_strb_q", "bank", "axi", "take_w",
    [Part(AXI, scoped(AXI, "take_w"), regs(AXI, "w_data_q", "w_strb_q"))],
    timing="late", ahead="no", note="take_w = axi_wvalid && axi_wready, from the input port"))

add(Candidate(
    f"{AXI}.aw_addr_q", "bank", "axi", "take_aw",
    [Part(AXI, scoped(AXI, "take_aw"), regs(AXI, "aw_addr_q"))],
    timing="late", ahead="no", note="from the input port axi_awvalid"))

add(Candidate(
    f"{AXI}.ar_addr_q", "bank", "axi", "take_ar",
    [Part(AXI, scoped(AXI, "take_ar"), regs(AXI, "ar_addr_q"))],
    timing="late", ahead="no", note="from the input port axi_arvalid"))

AXI_ANSWER = "state_q == 2'd1 && (!core_rst_n || answered)"

add(Candidate(
    f"{AXI}.axi_rdata, axi_rresp, axi_bresp", "bank", "axi", "WAIT_CORE && (!core_rst_n || answered)",
    [Part(AXI, scoped(AXI, f"({AXI_ANSWER}) || !rst_n"), regs(AXI, "axi_rdata", "axi_rresp", "axi_bresp"))],
    reset="sync (!rst_n)", timing="near", ahead="no",
    note="answered compares ans_toggle of lane_regs (core_clk) with req_toggle"))

add(Candidate(
    f"{AXI}.axi_bvalid, axi_rvalid", "bank", "axi", "answer or response handshake",
    [Part("axi_bvalid", scoped(AXI, f"({AXI_ANSWER}) || (axi_bvalid && axi_bready) || !rst_n"),
          regs(AXI, "axi_bvalid")),
     Part("axi_rvalid", scoped(AXI, f"({AXI_ANSWER}) || (axi_rvalid && axi_rready) || !rst_n"),
          regs(AXI, "axi_rvalid"))],
    reset="sync (!rst_n)", timing="late", note="ready inputs come from the ports"))

add(Candidate(
    f"{AXI}.aw_held_q, w_held_q, ar_held_q", "bank", "axi", "take or start",
    [Part("aw_held_q", scoped(AXI, "take_aw || start_write || !rst_n"), regs(AXI, "aw_held_q")),
     Part("w_held_q", scoped(AXI, "take_w || start_write || !rst_n"), regs(AXI, "w_held_q")),
     Part("ar_held_q", scoped(AXI, "take_ar || start_read || !rst_n"), regs(AXI, "ar_held_q"))],
    reset="sync (!rst_n)", timing="late"))

add(Candidate(
    f"{AXI}.write_q", "bank", "axi", "start_write || start_read",
    [Part(AXI, scoped(AXI, "start_write || start_read || !rst_n"), regs(AXI, "write_q"))],
    reset="sync (!rst_n)", timing="near"))

add(Candidate(
    f"{AXI}.state_q", "bank", "axi", "state change",
    [Part(AXI, scoped(AXI, "(state_q == 2'd0 && (start_write || start_read))"
                           f" || ({AXI_ANSWER}) || (state_q == 2'd2 && response_done) || state_q == 2'd3 || !rst_n"),
          regs(AXI, "state_q"))],
    reset="sync (!rst_n)", timing="late", note="response_done takes the ready inputs"))

# ------------------------------------------------------------------
# Host lanes (hrx0_clk .. hrx3_clk)
# ------------------------------------------------------------------

for lane in range(4):
    scope = f"u_lane_rx{lane}"
    add(Candidate(
        f"{scope}.wr_ptr_q, wr_gray_q", "bank", f"hrx{lane}", "!wr_ready_q || !rd_ready_sync || write",
        [Part(scope, scoped(scope, "!wr_ready_q || !rd_ready_sync || write || !rst_n"),
              regs(scope, "wr_ptr_q", "wr_gray_q"))],
        reset="sync (!rst_n)", timing="decode", note="write = wr_ready_q && rd_ready_sync && !full"))
    add(Candidate(
        f"{scope}.wr_ready_q", "bank", f"hrx{lane}", "!wr_ready_q || !rd_ready_sync",
        [Part(scope, scoped(scope, "!wr_ready_q || !rd_ready_sync || !rst_n"), regs(scope, "wr_ready_q"))],
        reset="sync (!rst_n)", timing="near"))

CLOCKS = ["core", "axi", "hrx0", "hrx1", "hrx2", "hrx3"]
CLOCK_NETS = {
    "core": "core_clk",
    "axi": "axi_clk",
    "hrx0": "hrx_clk[0]",
    "hrx1": "hrx_clk[1]",
    "hrx2": "hrx_clk[2]",
    "hrx3": "hrx_clk[3]",
}
