"""Bit-exact reference model of the Cutworm-TX transmitter."""

from .arith import bitrev, round_shift, sat12, sat16, signed
from .bpsk import bpsk
from .feed import carrier_of_point, feed_points, feed_stream, precoder_stream
from .ifft import ifft_fixed, ifft_parts, stage_groups
from .precoder import codeword, codeword_fields, precode, reference_codebook, unitary_codeword
from .qam import S_B, gray2bin, qam_levels, qam_map
from .rotator import rotate_point, rotator_exponent
from .rows import ROW_CARRIER, buffer_rows, carrier_location, pair_row, row_address, row_carriers, table_rows
from .transmitter import symbol_output, transmit
from .twiddle import OCTANT, octant_tables, rotate, twiddle, twiddle_sram_words
from .tx_out import WINDOW_BETA, WINDOW_ROM, burst_output, slot_length, symbol_weights, tx_output, window_table
from .unpacker import buffer_writes, loaded_streams, pack_words, symbol_bits, unpack, word_count
