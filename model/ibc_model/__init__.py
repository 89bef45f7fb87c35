import os

# The model is single-threaded, so keep numpy's thread pools to one thread.
for _name in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "1")

from .cost import COST_MAX, cost, costs, exp_golomb_length, exp_golomb_lengths, rate, rate_term
from .fields import (DEFAULT_CONFIG, DEFAULT_REGISTERS, PARTITION_NAMES, Command, Config,
                     Partition, RowAddress, decode_result, encode_result, make_command,
                     make_config, signed)
from .replay import (LOAD_MAX, LOAD_SETTLE, Block, Core, CtuStart, LoadTrace, LogError, Replay,
                     compare, load_figures, load_problem, load_word, original_intake, parse_log,
                     read_schedule, replay, replay_file, same_ctu)
from .search import (BlockResult, group_column, group_count, needed_banks, reads_per_group,
                     reference_row, search_block)
from .validity import RULE_NAMES, candidate_rule, candidate_valid, touched_cells
