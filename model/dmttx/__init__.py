# ==================================================================
# __init__.py   Bit-exact reference model of dmttx_lane
# ==================================================================

from .payload import PayloadStream, bits_per_triple, sign_bit_offset
from .ccdm import k_rule, decode_block, decode_letters, dematch_block, interleave
from .mapper import TONE_LIMIT, make_entry, tone_value, map_symbol
from .ifft import ifft128, stage_peaks, twiddle_table, bit_reverse
from .prefix import symbol_samples, clip_and_round, limited_masks, pack_cycles
from .drain import entry_cycle, gearbox_after_stop
from .lane import Bank, run_lane, run_stop
