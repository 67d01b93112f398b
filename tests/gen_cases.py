#!/usr/bin/env python3
"""Generate the INLET-MPRE test case folders under tests/cases."""

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import records as rec  # noqa: E402
from model.casefile import write_case  # noqa: E402
from model.frontend import SliceBuilder, SliceConfig, SliceTooLong  # noqa: E402
from model.passes import SliceResult  # noqa: E402
from model.tables import PASSES, SCAN_ORDER  # noqa: E402

CASES_DIR = os.path.join(ROOT, "tests", "cases")

I, P, B = rec.SLICE_I, rec.SLICE_P, rec.SLICE_B

# Raw size band where a buffer that also holds entry point words could disagree
AMBIGUOUS_BAND = (2048 - 32, 2048)


def with_target(records, target):
    header = rec.unpack_header(records[0])
    header["target"] = target
    fields = [header[name] for name in ("target", "qp", "slice_type", "cabac_init_flag", "wpp",
                                        "sign_hiding", "cb_offset", "cr_offset")]
    return [rec.pack_header(*fields)] + records[1:]


def build(config, seed):
    builder = SliceBuilder(config, seed)
    records = builder.build()
    return records, builder.ctus


def sizes_of(result):
    return [single.packed.escaped_size for single in result.passes]


def safe(result):
    """True when no pass lies in the raw size band that entry point words could shift."""
    return not any(AMBIGUOUS_BAND[0] < single.packed.raw_size <= AMBIGUOUS_BAND[1]
                   for single in result.passes)


def fitted(config, seed, choose, seeds=16, steps=12):
    """Search seeds, and a level gain for each, until the slice meets a condition.

    The condition returns 0 when met, a positive number when the slice must grow, a
    negative one when it must shrink, and None when the seed cannot meet it.
    """
    for trial in range(seeds):
        low = high = None
        gain = 1.0
        for _ in range(steps):
            config.level_gain = gain
            try:
                records, ctus = build(config, seed + 1000 * trial)
            except SliceTooLong:
                verdict = -1
                result = None
            else:
                result = SliceResult(records)
                verdict = choose(result)
            if verdict == 0 and safe(result):
                return records, result
            if verdict is None or verdict == 0:
                break
            if verdict > 0:
                low = gain
            else:
                high = gain
            if low is not None and high is not None:
                if high / low < 1.005:
                    break
                gain = (low * high) ** 0.5
            else:
                gain = gain * 1.6 if verdict > 0 else gain / 1.6
            if not 0.05 < gain < 20:
                break
    raise RuntimeError("no slice meets the condition for seed %d" % seed)


def lands_at(target, offset):
    """Condition: the slice is chosen at pass `offset` for this target, within it."""
    def choose(result):
        sizes = sizes_of(result)
        overflow = [single.packed.overflow for single in result.passes]
        eligible = [k for k in range(PASSES) if not overflow[k] and sizes[k] <= target]
        if not eligible:
            return -1
        if min(eligible) < offset:
            return 1
        if min(eligible) > offset:
            return -1
        return 0
    return choose


def finish(results_and_targets):
    return [SliceResult(with_target(records, target)) for records, target in results_and_targets]


# Rate control of the workload
class RateController:
    """Buffer-based target setting from a per-slice byte budget and the bytes already sent."""

    def __init__(self, bytes_per_sample, intra_weight):
        self.bytes_per_sample = bytes_per_sample
        self.intra_weight = intra_weight
        self.budget = 0.0
        self.spent = 0

    def target(self, samples, intra, qp, complexity):
        allowance = (self.bytes_per_sample * samples * (self.intra_weight if intra else 1.0)
                     * 2.0 ** ((30 - qp) / 6.0) * complexity)
        correction = 0.5 * (self.budget - self.spent)
        target = int(max(0.5 * allowance, min(2.0 * allowance, allowance + correction)))
        return target, allowance

    def update(self, allowance, sent):
        self.budget += allowance
        self.spent += sent


WORKLOAD = [
    # type, qp, WPP rows, width in CTBs, CTB log2, CTUs, sign hiding, cabac_init_flag,
    # complexity estimate, offset to land on
    (I, 27, 0, 6, 5, 3, 1, 0, 1.0, 1),
    (P, 30, 12, 2, 5, None, 0, 0, 0.9, 5),
    (P, 34, 0, 8, 5, 10, 1, 0, 1.5, 2),
    (B, 36, 0, 8, 5, 16, 0, 1, 0.7, 0),
    (I, 33, 12, 1, 4, None, 1, 0, 3.3, 3),
    (P, 38, 0, 6, 5, 10, 0, 0, 0.6, 4),
    (P, 32, 0, 10, 5, 512, 1, 0, 0.64, 2),
    (P, 31, 0, 10, 5, 2, 0, 0, 0.7, 0),
    (P, 24, 13, 2, 4, None, 1, 1, 2.1, 6),
    (P, 40, 0, 8, 5, 12, 1, 1, 1.3, 4),
    (I, 37, 0, 6, 5, 3, 0, 0, 0.55, 7),
    (P, 22, 0, 6, 5, 4, 1, 0, 1.5, 3),
    (P, 35, 0, 8, 5, 10, 0, 0, 0.6, 4),
    (I, 39, 0, 5, 5, 3, 1, 0, 0.6, 0),
]


def workload_configs():
    for number, (slice_type, qp, rows, width, ctb_log2, ctus, sign_hiding, init_flag,
                 complexity, offset) in enumerate(WORKLOAD):
        ctb = 1 << ctb_log2
        fields = dict(slice_type=slice_type, qp=qp, sign_hiding=sign_hiding,
                      cabac_init_flag=init_flag, ctb_log2=ctb_log2,
                      min_cb_log2=3, max_tb_log2=min(5, ctb_log2), pic_width=width * ctb,
                      pic_height=16 * ctb, split_prob=0.7 if slice_type == I else 0.35,
                      skip_prob=0.65, sao_merge_prob=0.8 if slice_type != I else 0.6,
                      max_depth_inter=2, max_depth_intra=1 + (number % 2),
                      max_merge_cand=(5, 3, 2, 5)[number % 4], num_ref_l0=(2, 1, 3)[number % 3],
                      num_ref_l1=(1, 2)[number % 2], amp=int(number % 5 != 2),
                      cb_offset=(0, -2, 3)[number % 3], cr_offset=(0, 2, -1)[number % 3])
        if rows:
            fields.update(wpp=1, ctu_count=rows * width, pic_height=rows * ctb)
        elif ctus == 512:
            fields.update(max_records=512, exact_records=512, pic_height=64 * ctb)
        else:
            fields.update(ctu_count=ctus)
        yield number, SliceConfig(**fields), rows, complexity, offset


def case_workload():
    controller = RateController(bytes_per_sample=0.010, intra_weight=4.0)
    out = []
    for number, config, rows, complexity, offset in workload_configs():
        probe, count = build(config, 500 + number)
        samples = count << (2 * config.ctb_log2)
        target, allowance = controller.target(samples, config.slice_type == I, config.qp,
                                              complexity)
        records, result = fitted(config, 500 + number, lands_at(target, offset))
        if rows:
            assert len(result.passes[0].packed.entry_points) == rows - 1
        final = SliceResult(with_target(records, target))
        print("  slice %d: target %d, allowance %d, offset %d" % (number, target, allowance, offset),
              flush=True)
        assert final.output.status == 0 and final.output.pass_k == offset
        controller.update(allowance, final.output.sent)
        out.append(final)
    return out


def case_basic():
    common = dict(pic_width=192, pic_height=128, ctb_log2=5, min_cb_log2=3, max_tb_log2=5,
                  sao_luma=1, sao_chroma=1, wpp=0, sign_hiding=0, sao_merge_prob=0.7)
    plan = [
        (SliceConfig(slice_type=I, qp=30, ctu_count=3, split_prob=0.7, **common), 101, 0, 12),
        (SliceConfig(slice_type=P, qp=32, ctu_count=6, start_ctb=6, num_ref_l0=2,
                     skip_prob=0.6, split_prob=0.35, **common), 102, 4, 2),
        (SliceConfig(slice_type=P, qp=27, cabac_init_flag=1, ctu_count=4, start_ctb=12,
                     max_merge_cand=3, skip_prob=0.6, split_prob=0.35, **common), 103, 6, 2),
        (SliceConfig(slice_type=I, qp=36, ctu_count=2, start_ctb=3, cb_offset=2, cr_offset=-1,
                     split_prob=0.7, **common), 104, 0, 30),
    ]
    out = []
    for config, seed, offset, margin in plan:
        records, result = fitted(config, seed, lambda r, o=offset, m=margin: distinct_at(r, o, m))
        out.append((records, sizes_of(result)[offset] + margin))
    return finish(out)


def case_short_pair():
    out = []
    # A slice chosen at pass 4 that is longer than the output FIFO, so its buffer stays full while the output is held
    config = SliceConfig(slice_type=P, qp=30, pic_width=192, pic_height=128, ctb_log2=5,
                         min_cb_log2=3, max_tb_log2=5, ctu_count=6, skip_prob=0.4,
                         split_prob=0.5, sao_luma=1, sao_chroma=1, wpp=0, sign_hiding=0)
    records, result = fitted(config, 310,
                             lambda r: 1 if sizes_of(r)[4] < 120 else distinct_at(r, 4, 2))
    out.append((records, sizes_of(result)[4] + 2))
    # One skipped CTU below its target at every pass, at QPs where no bin before the end renormalizes
    config = SliceConfig(slice_type=P, qp=44, pic_width=16, pic_height=16, ctb_log2=4,
                         min_cb_log2=4, max_tb_log2=4, ctu_count=1, skip_prob=1.0,
                         split_prob=0.0, sao_luma=0, sao_chroma=0, max_merge_cand=1)
    records, _ = build(config, 311)
    assert len(records) == 2
    result = SliceResult(records)
    for single in result.passes:
        assert [chunk["count"] for chunk in single.chunks[:-1]] == [0] * (len(single.chunks) - 1)
    out.append((records, min(sizes_of(result)) - 1))
    # A short slice whose target is far above the first slice's size
    config = SliceConfig(slice_type=P, qp=32, pic_width=192, pic_height=128, ctb_log2=5,
                         min_cb_log2=3, max_tb_log2=5, ctu_count=3, skip_prob=0.6,
                         split_prob=0.35, sao_luma=1, sao_chroma=1, wpp=0, sign_hiding=0)
    records, result = fitted(config, 312, lambda r: distinct_at(r, 2, 2))
    out.append((records, sizes_of(result)[2] + 2))
    results = finish(out)
    assert results[0].output.pass_k == 4
    assert results[1].output.status == 1 and results[1].output.pass_k == 7
    assert results[2].output.target > results[1].passes[4].packed.escaped_size
    return results


def distinct_at(result, offset, margin=2):
    """Condition: a target `margin` bytes above pass `offset` selects that pass."""
    sizes = sizes_of(result)
    if all(sizes[k] > sizes[offset] + margin for k in range(offset)):
        return 0
    return 1


def case_qp_high():
    common = dict(pic_width=256, pic_height=128, ctb_log2=5, min_cb_log2=3, max_tb_log2=5,
                  split_prob=0.5, skip_prob=0.55)
    out = []
    # QP 51: every pass codes at offset 0
    config = SliceConfig(slice_type=I, qp=51, ctu_count=6, sign_hiding=1, activity=3.0, **common)
    records, _ = build(config, 201)
    out.append((records, sizes_of(SliceResult(records))[0] + 20))
    # QP 51 below its size: over target at pass 7, offset 0
    config = SliceConfig(slice_type=P, qp=51, ctu_count=8, activity=4.0, **common)
    records, _ = build(config, 202)
    out.append((records, sizes_of(SliceResult(records))[0] - 5))
    # QP 49: passes 2 to 7 share offset 2
    config = SliceConfig(slice_type=I, qp=49, ctu_count=6, activity=4.0, sign_hiding=1,
                         cb_offset=-4, cr_offset=5, **common)
    records, result = fitted(config, 203, lambda r: distinct_at(r, 2, 1))
    out.append((records, sizes_of(result)[2] + 1))
    for seed, (slice_type, qp, offset, margin) in enumerate(((P, 44, 4, 1), (I, 46, 4, 2),
                                                               (P, 48, 0, 0), (B, 45, 4, 1))):
        config = SliceConfig(slice_type=slice_type, qp=qp, ctu_count=4, activity=2.5,
                             wpp=int(qp == 46), **common)
        records, result = fitted(config, 210 + seed,
                                 lambda r, o=offset, m=margin: distinct_at(r, o, m))
        out.append((records, sizes_of(result)[offset] + margin))
    return finish(out)


def overflow_config(**fields):
    common = dict(slice_type=I, qp=30, pic_width=512, pic_height=512, ctb_log2=5, min_cb_log2=3,
                  max_tb_log2=4, split_prob=0.5, activity=1.0, dense=0.25, wide=0.5,
                  wide_range=(500, 4000), sao_luma=0, sao_chroma=0, residual_prob=1.0)
    common.update(fields)
    return SliceConfig(**common)


def overflow_low(result):
    """Condition: the lowest two to four offsets overflow and the others do not."""
    overflow = [single.packed.overflow for single in result.passes]
    count = sum(overflow)
    if overflow != [k < count for k in range(PASSES)] or count < 2:
        return 1 if count < 2 else -1
    return 0 if count <= 4 else -1


def all_overflow(result):
    """Condition: every pass overflows, the last by a small margin."""
    if not all(single.packed.overflow for single in result.passes):
        return 1
    return 0 if result.passes[-1].packed.raw_size < 2300 else -1


def case_overflow():
    out = []
    # Overflow at the lowest offsets, within the target one offset above them
    config = overflow_config(ctu_count=None, max_records=240)
    records, result = fitted(config, 301, overflow_low)
    first_fit = sum(single.packed.overflow for single in result.passes)
    out.append((records, sizes_of(result)[first_fit + 1] + 3))
    # No offset within the target
    config = SliceConfig(slice_type=P, qp=33, pic_width=256, pic_height=128, ctb_log2=5,
                         ctu_count=6, split_prob=0.4, skip_prob=0.5)
    records, _ = build(config, 302)
    out.append((records, sizes_of(SliceResult(records))[7] - 10))
    # Every pass overflowed, 512 records
    config = overflow_config(slice_type=P, ctu_count=None, max_records=512, exact_records=512,
                             skip_prob=0.5, sao_luma=1, sao_chroma=1, activity=0.9)
    records, result = fitted(config, 303, all_overflow)
    out.append((records, 1800))
    # Shortest legal slice: one skipped CTU
    config = SliceConfig(slice_type=P, qp=30, pic_width=16, pic_height=16, ctb_log2=4,
                         min_cb_log2=3, max_tb_log2=4, ctu_count=1, skip_prob=1.0,
                         split_prob=0.0, sao_luma=0, sao_chroma=0, max_merge_cand=2)
    records, _ = build(config, 304)
    assert len(records) == 2
    out.append((records, 40))
    return finish(out)


def case_padded():
    common = dict(pic_width=256, pic_height=256, ctb_log2=5, min_cb_log2=3, max_tb_log2=5,
                  split_prob=0.45, skip_prob=0.6)
    plan = [
        (SliceConfig(slice_type=P, qp=32, ctu_count=3, pic_width=256, pic_height=256, ctb_log2=6,
                     min_cb_log2=4, max_tb_log2=5, max_depth_inter=3, max_depth_intra=3,
                     split_prob=0.4, skip_prob=0.4, tu_split_prob=1.0, intra_prob=0.2),
         401, 3000),
        (SliceConfig(slice_type=I, qp=30, ctu_count=3, sign_hiding=1, split_prob=0.7,
                     pic_width=256, pic_height=256, ctb_log2=5), 402, 9001),
        (SliceConfig(slice_type=P, qp=29, wpp=1, ctu_count=12, pic_width=128, pic_height=96,
                     ctb_log2=5, skip_prob=0.6, split_prob=0.4), 403, 12002),
        (SliceConfig(slice_type=P, qp=36, ctu_count=4, **common), 404, 65535),
        # Runs of zero bytes, so emulation prevention is inserted, in one substream and in several
        (SliceConfig(slice_type=P, qp=30, ctu_count=2, pic_width=128, pic_height=64, ctb_log2=5,
                     dense=0.3, dense_positive=1, residual_prob=1.0, split_prob=0.3,
                     sao_luma=0, sao_chroma=0), 405, 4001),
        (SliceConfig(slice_type=P, qp=30, wpp=1, ctu_count=6, pic_width=64, pic_height=96,
                     ctb_log2=5, dense=0.15, dense_positive=1, residual_prob=1.0,
                     split_prob=0.3, skip_prob=0.4), 406, 8000),
    ]
    out = []
    for config, seed, target in plan:
        records, _ = build(config, seed)
        out.append((records, target))
    return finish(out)


def case_sdh_wpp():
    plan = [
        # width in CTBs, CTB log2, rows, type, qp, cb and cr offsets, offset to land on
        (3, 5, 14, B, 30, (-5, 7), 4, 601),
        (2, 5, 16, P, 27, (6, -3), 5, 602),
        (1, 5, 12, P, 32, (12, -12), 4, 603),
        (2, 4, 13, I, 28, (-7, 4), 2, 604),
    ]
    out = []
    for width, ctb_log2, rows, slice_type, qp, (cb, cr), offset, seed in plan:
        ctb = 1 << ctb_log2
        config = SliceConfig(slice_type=slice_type, qp=qp, sign_hiding=1, wpp=1,
                             cb_offset=cb, cr_offset=cr, ctb_log2=ctb_log2,
                             min_cb_log2=4 if slice_type == B else 3, num_ref_l1=2,
                             max_tb_log2=min(5, ctb_log2), pic_width=width * ctb,
                             pic_height=rows * ctb, ctu_count=width * rows,
                             split_prob=0.3 if slice_type == I else 0.4, skip_prob=0.5,
                             skip_row_start=int(width > 1), merge_prob=0.7, fragile_merge=0.6,
                             chroma_activity=0.9, sao_merge_prob=0.7)

        records, result = fitted(config, seed, lambda r, o=offset: distinct_at(r, o, 1))
        out.append((records, sizes_of(result)[offset] + 1))
    return finish(out)


EVERY_PASS_COMMON = dict(ctb_log2=4, min_cb_log2=3, max_tb_log2=4, max_depth_inter=2,
                         max_depth_intra=2, sao_merge_prob=0.6)

# The width-1 B slice follows the P slice whose last row saved its contexts, so a stale
# saved flag would make the width-1 rows restore instead of initializing
EVERY_PASS = [
    # I slice, WPP rows of two CTUs, each sync CTU ending its row
    (801, dict(slice_type=I, qp=31, wpp=1, pic_width=32, pic_height=64, ctu_count=8,
               sign_hiding=1, cb_offset=-4, cr_offset=6, wide=0.1, split_prob=0.6)),
    # P slice of initType 2, WPP rows of three CTUs, intra units, AMP and forced levels
    (802, dict(slice_type=P, qp=29, cabac_init_flag=1, wpp=1, pic_width=48, pic_height=64,
               ctu_count=12, intra_prob=0.3, fragile_merge=0.5, merge_prob=0.6, sign_hiding=1,
               chroma_activity=1.0, split_prob=0.4, skip_prob=0.3)),
    # B slice of initType 2, sixteen WPP rows of one CTU
    (803, dict(slice_type=B, qp=30, wpp=1, pic_width=16, pic_height=256, ctu_count=16,
               intra_prob=0.3, chroma_activity=1.2, merge_prob=0.3, split_prob=0.4,
               skip_prob=0.4, cb_offset=3, cr_offset=-2)),
    # Sixteen rows again in the other buffer, so both fill every entry point register
    (806, dict(slice_type=P, qp=30, wpp=1, pic_width=16, pic_height=256, ctu_count=16,
               skip_prob=0.6, split_prob=0.3, intra_prob=0.2)),
    # B slice of initType 1, chroma-only residual in unsplit inter units
    (804, dict(slice_type=B, qp=30, cabac_init_flag=1, pic_width=64, pic_height=64,
               ctu_count=6, intra_prob=0.3, fragile_merge=0.5, merge_prob=0.6, cb_offset=5,
               cr_offset=-6, chroma_activity=2.0, tu_split_prob=0.0, split_prob=0.4,
               skip_prob=0.2)),
    # P slice of initType 1 with wide groups
    (805, dict(slice_type=P, qp=27, pic_width=64, pic_height=64, ctu_count=5, intra_prob=0.3,
               sign_hiding=1, wide=0.08, split_prob=0.4, skip_prob=0.3)),
    # Chroma QPs below 0 and above 57 reach both clips of the chroma mapping
    (811, dict(slice_type=I, qp=9, ctb_log2=5, max_tb_log2=5, pic_width=32, pic_height=64,
               ctu_count=2, activity=0.12, chroma_activity=0.3, cb_offset=-12, cr_offset=11,
               split_prob=0.5, tu_split_prob=0.5)),
    (808, dict(slice_type=P, qp=44, pic_width=64, pic_height=64, ctu_count=4, activity=3.0,
               chroma_activity=3.0, cb_offset=12, cr_offset=-12, intra_prob=0.3, skip_prob=0.2,
               split_prob=0.5, sign_hiding=1)),
    # B slices of both initTypes in one 64x64 CTB, for 32x32 blocks, deep units and third
    # and fourth reference indices, so that more contexts start from their initType's own value
    (809, dict(slice_type=B, qp=30, ctb_log2=6, max_tb_log2=5, pic_width=64, pic_height=64,
               ctu_count=1, tu_split_prob=0.4, intra_prob=0.4, num_ref_l0=4, num_ref_l1=3,
               max_depth_inter=3, split_prob=0.45, skip_prob=0.3, merge_prob=0.4,
               activity=1.5, chroma_activity=1.5)),
    (810, dict(slice_type=B, qp=30, cabac_init_flag=1, ctb_log2=6, max_tb_log2=5,
               pic_width=64, pic_height=64, ctu_count=1, tu_split_prob=0.5, intra_prob=0.4,
               num_ref_l0=3, num_ref_l1=4, max_depth_inter=3, split_prob=0.7, skip_prob=0.3,
               merge_prob=0.4, activity=1.5, chroma_activity=1.5)),
    # Saturated edge offsets, whose runs of 0xFF bytes make the packer release them over cycles
    (812, dict(slice_type=P, qp=28, pic_width=64, pic_height=32, ctu_count=4, sao_saturated=1,
               intra_prob=0.3, skip_prob=0.3, split_prob=0.4, activity=1.5)),
]


def spread(result):
    """Condition: each offset codes the slice in fewer bytes than every offset below it."""
    sizes = sizes_of(result)
    if any(sizes[k] >= min(sizes[:k]) for k in range(1, PASSES)):
        return 1
    return 0


def case_every_pass():
    contents = []
    for seed, fields in EVERY_PASS:
        config = SliceConfig(**dict(EVERY_PASS_COMMON, **fields))
        records, result = fitted(config, seed, spread)
        contents.append((records, sizes_of(result)))
        print("  content %d: %d records, sizes %s" % (seed, len(records), sizes_of(result)),
              flush=True)

    # Land each copy on its own pass, the target inside the gap below the next lower pass
    out = []
    for k in range(PASSES):
        for records, sizes in contents:
            room = min(sizes[:k]) - 1 - sizes[k] if k else 7
            final = SliceResult(with_target(records, sizes[k] + room // 2))
            assert final.output.status == 0 and final.output.pass_k == k
            out.append(final)
    return out


class LongCodeBuilder(SliceBuilder):
    """Groups of sixteen levels of one, half of them closed by a wide level at scan position 0.

    The wide level's coeff_abs_level_remaining code is appended last and is longer than 16 bins,
    so the step former's bin buffer is nearly full when the next group asks for its sign slots.
    """

    def random_levels(self, log2_size, activity):
        rng = self.rng
        size = 1 << log2_size
        levels = [[0] * size for _ in range(size)]
        for x_sb, y_sb in SCAN_ORDER[log2_size - 2][0]:
            long_code = rng.random() < 0.5
            for position, (x, y) in enumerate(SCAN_ORDER[2][0]):
                magnitude = rng.randint(6000, 8191) if position == 0 and long_code else 1
                negative = rng.random() < 0.5
                levels[(y_sb << 2) + y][(x_sb << 2) + x] = -magnitude if negative else magnitude
        return levels


def case_long_codes():
    out = []
    # Over 1 KiB at pass 0, in the first buffer of every pass, so the buffer's upper half is read
    config = SliceConfig(slice_type=I, qp=30, pic_width=64, pic_height=32, ctb_log2=4,
                         min_cb_log2=3, max_tb_log2=3, split_prob=0.3, tu_split_prob=0.0,
                         dense=1.0, wide=0.5, wide_range=(4000, 8191), sao_luma=0, sao_chroma=0,
                         residual_prob=1.0, ctu_count=2)
    records, _ = build(config, 901)
    sizes = sizes_of(SliceResult(records))
    assert 1024 < sizes[0] <= AMBIGUOUS_BAND[0]
    out.append((records, sizes[0] + 2))
    # Inter blocks of the long-code groups, diagonal scan throughout
    config = SliceConfig(slice_type=P, qp=30, pic_width=32, pic_height=16, ctb_log2=4,
                         min_cb_log2=3, max_tb_log2=3, split_prob=0.3, tu_split_prob=0.0,
                         skip_prob=0.0, intra_prob=0.0, sao_luma=0, sao_chroma=0,
                         residual_prob=1.0, ctu_count=2)
    records = LongCodeBuilder(config, 905).build()
    out.append((records, sizes_of(SliceResult(records))[0] + 2))
    return finish(out)


def case_drain_overlap():
    common = dict(pic_width=256, pic_height=128, ctb_log2=5, min_cb_log2=3, max_tb_log2=5, split_prob=0.5)
    out = []
    # Miss the target at every pass with long level codes, so that pass 7 sends about 220 beats.
    # A pass that waited for that drain would finish the next slice about 230 cycles late.
    config = SliceConfig(slice_type=I, qp=27, ctu_count=6, activity=8.0, wide=0.5, wide_range=(4000, 8191),
                         **common)
    records, _ = build(config, 412)
    out.append((records, sizes_of(SliceResult(records))[7] - 6))
    # Code a QP 51 slice within its target, alike at every pass, while the first drains
    config = SliceConfig(slice_type=P, qp=51, ctu_count=8, activity=4.0, skip_prob=0.55, **common)
    records, _ = build(config, 202)
    out.append((records, sizes_of(SliceResult(records))[0] + 20))
    return finish(out)


CASES = {
    "basic": ("short I and P slices, no WPP, sign hiding off", case_basic),
    "workload": ("sustained workload with rate-controlled targets", case_workload),
    "qp_high": ("slice QPs 44 to 51, offsets clamped at 51", case_qp_high),
    "overflow": ("buffer overflow, over target and failed slices", case_overflow),
    "padded": ("targets far above the coded size, with emulation prevention", case_padded),
    "sdh_wpp": ("sign data hiding, many-row WPP, chroma QP offsets, forced levels", case_sdh_wpp),
    "every_pass": ("I, P and B slices, each chosen at every pass in turn", case_every_pass),
    "long_codes": ("a slice over 1 KiB and groups closed by long remaining codes", case_long_codes),
    "short_pair": ("a long slice at pass 4, a one-CTU slice over its target at every pass, "
                   "then a slice with a larger target",
                   case_short_pair),
    "drain_overlap": ("a slice that pass 7 sends over its target, then a QP 51 slice coded during its drain",
                      case_drain_overlap),
}


def pass_stats(results):
    """Sign parity repairs and forced levels by pass over a case."""
    repairs = [sum(r.passes[k].stats.get("repairs", 0) for r in results) for k in range(PASSES)]
    forced = [sum(r.passes[k].stats.get("forced", 0) for r in results) for k in range(PASSES)]
    return repairs, forced


def estimate_cycles(results):
    first = 2 * len(results[0].records)
    return first + sum(result.cycles() for result in results)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="case names (all by default)")
    args = parser.parse_args()
    names = args.cases or list(CASES)
    for name in names:
        title, builder = CASES[name]
        print("case %s: building" % name, flush=True)
        results = builder()
        assert all(safe(result) for result in results), "a pass lies in the ambiguous size band"
        write_case(os.path.join(CASES_DIR, name), "case %s, %s" % (name, title), results)
        for number, result in enumerate(results):
            print("  " + result.summary(number), flush=True)
        repairs, forced = pass_stats(results)
        print("  sign repairs by pass %s, forced levels by pass %s" % (repairs, forced))
        print("case %s: %d slices, %d records, about %d cycles" % (
            name, len(results), sum(len(r.records) for r in results), estimate_cycles(results)),
            flush=True)


if __name__ == "__main__":
    main()
