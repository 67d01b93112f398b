"""Conformance check with an external HEVC decoder"""

import importlib.util
import sys

from . import records as rec
from .cabac import escape
from .frontend import SliceBuilder, SliceConfig
from .passes import PassResult

NAL_TRAIL_R, NAL_IDR_W_RADL, NAL_VPS, NAL_SPS, NAL_PPS = 1, 19, 32, 33, 34
SLICE_TYPE_CODES = {rec.SLICE_B: 0, rec.SLICE_P: 1, rec.SLICE_I: 2}


class BitWriter:
    def __init__(self):
        self.bits = []

    def u(self, value, width):
        for shift in range(width - 1, -1, -1):
            self.bits.append(value >> shift & 1)

    def ue(self, value):
        value += 1
        length = value.bit_length()
        self.u(0, length - 1)
        self.u(value, length)

    def se(self, value):
        self.ue(2 * value - 1 if value > 0 else -2 * value)

    def align(self):
        self.bits.append(1)
        while len(self.bits) % 8:
            self.bits.append(0)

    def data(self):
        assert len(self.bits) % 8 == 0
        return bytes(int("".join(map(str, self.bits[j:j + 8])), 2) for j in range(0, len(self.bits), 8))


def nal(unit_type, payload):
    return b"\x00\x00\x00\x01" + bytes((unit_type << 1, 1)) + escape(payload)


def profile_tier_level(out):
    out.u(0, 2)
    out.u(0, 1)
    out.u(1, 5)
    out.u(0x60000000, 32)
    out.u(1, 1)
    out.u(0, 1)
    out.u(0, 1)
    out.u(1, 1)
    out.u(0, 44)
    out.u(93, 8)


def video_parameter_set():
    out = BitWriter()
    out.u(0, 4)
    out.u(3, 2)
    out.u(0, 6)
    out.u(0, 3)
    out.u(1, 1)
    out.u(0xFFFF, 16)
    profile_tier_level(out)
    out.u(1, 1)
    out.ue(1)
    out.ue(0)
    out.ue(0)
    out.u(0, 6)
    out.ue(0)
    out.u(0, 1)
    out.u(0, 1)
    out.align()
    return nal(NAL_VPS, out.data())


def sequence_parameter_set(config):
    out = BitWriter()
    out.u(0, 4)
    out.u(0, 3)
    out.u(1, 1)
    profile_tier_level(out)
    out.ue(0)
    out.ue(1)
    out.ue(config.pic_width)
    out.ue(config.pic_height)
    out.u(0, 1)
    out.ue(0)
    out.ue(0)
    out.ue(4)
    out.u(1, 1)
    out.ue(1)
    out.ue(0)
    out.ue(0)
    out.ue(config.min_cb_log2 - 3)
    out.ue(config.ctb_log2 - config.min_cb_log2)
    out.ue(0)
    out.ue(config.max_tb_log2 - 2)
    out.ue(config.max_depth_inter)
    out.ue(config.max_depth_intra)
    out.u(0, 1)
    out.u(config.amp, 1)
    out.u(1, 1)
    out.u(0, 1)

    # Code one short-term set with the picture before the current one
    out.ue(1)
    out.ue(1)
    out.ue(0)
    out.ue(0)
    out.u(1, 1)

    out.u(0, 1)
    out.u(0, 1)
    out.u(0, 1)
    out.u(0, 1)
    out.u(0, 1)
    out.align()
    return nal(NAL_SPS, out.data())


def picture_parameter_set(config):
    out = BitWriter()
    out.ue(0)
    out.ue(0)
    out.u(0, 1)
    out.u(0, 1)
    out.u(0, 3)
    out.u(config.sign_hiding, 1)
    out.u(1, 1)
    out.ue(0)
    out.ue(0)
    out.se(0)
    out.u(0, 1)
    out.u(0, 1)
    out.u(0, 1)
    out.se(config.cb_offset)
    out.se(config.cr_offset)
    out.u(0, 1)
    out.u(0, 1)
    out.u(0, 1)
    out.u(0, 1)
    out.u(0, 1)
    out.u(config.wpp, 1)
    out.u(0, 1)
    out.u(0, 1)
    out.u(0, 1)
    out.u(0, 1)
    out.ue(0)
    out.u(0, 1)
    out.u(0, 1)
    out.align()
    return nal(NAL_PPS, out.data())


def slice_unit(config, coding_qp, idr, packed):
    """Slice segment NAL unit around one pass's coded slice data."""
    out = BitWriter()
    out.u(1, 1)
    if idr:
        out.u(0, 1)
    out.ue(0)
    out.ue(SLICE_TYPE_CODES[config.slice_type])
    if not idr:
        out.u(1, 8)
        out.u(1, 1)
    out.u(config.sao_luma, 1)
    out.u(config.sao_chroma, 1)
    if config.slice_type != rec.SLICE_I:
        out.u(1, 1)
        out.ue(config.num_ref_l0 - 1)
        if config.slice_type == rec.SLICE_B:
            out.ue(config.num_ref_l1 - 1)
            out.u(0, 1)
        out.u(config.cabac_init_flag, 1)
        out.ue(5 - config.max_merge_cand)
    out.se(coding_qp - 26)
    if config.wpp:
        entry_points = packed.entry_points
        out.ue(len(entry_points))
        if entry_points:
            width = max(size - 1 for size in entry_points).bit_length() or 1
            out.ue(width - 1)
            for size in entry_points:
                out.u(size - 1, width)
    out.align()
    return nal(NAL_IDR_W_RADL if idr else NAL_TRAIL_R, out.data() + packed.data)


def coded_picture(config, seed, k, idr):
    builder = SliceBuilder(config, seed)
    records = builder.build()
    assert builder.ctus == config.width_ctbs * config.height_ctbs, "slice must cover the picture"
    single = PassResult(records, k)
    assert not single.packed.overflow
    return slice_unit(config, config.qp + single.offset, idr, single.packed)


def bitstream(fields, seed, k):
    config = SliceConfig(**fields)
    reference = SliceConfig(**dict(fields, slice_type=rec.SLICE_I, residual_prob=0.0,
                                   split_prob=0.0, wpp=0, cabac_init_flag=0, sign_hiding=0,
                                   sao_luma=0, sao_chroma=0, qp=30))
    stream = video_parameter_set() + sequence_parameter_set(config) + picture_parameter_set(config)
    if config.slice_type == rec.SLICE_I:
        return stream + coded_picture(config, seed, k, True)
    # Code the reference picture with the test picture's parameter sets
    reference.wpp = config.wpp
    reference.sign_hiding = config.sign_hiding
    reference.cb_offset, reference.cr_offset = config.cb_offset, config.cr_offset
    return stream + coded_picture(reference, 1, 0, True) + coded_picture(config, seed, k, False)


def decode(stream):
    """Decoded planes of every picture, and the decoder's warnings and errors."""
    import io

    import av
    import av.logging
    with av.logging.Capture() as logs:
        container = av.open(io.BytesIO(stream), format="hevc")
        video = container.streams.video[0]
        video.codec_context.options = {"err_detect": "explode"}
        frames = [[bytes(plane) for plane in frame.planes] for frame in container.decode(video)]
        container.close()
    problems = [message for level, name, message in logs if level <= av.logging.WARNING]
    return frames, problems


CHECKS = [
    # picture and content, then the slice types to check
    (dict(pic_width=128, pic_height=96, ctb_log2=5, min_cb_log2=3, max_tb_log2=5, qp=30,
          split_prob=0.7, intra_prob=0.2), (rec.SLICE_I, rec.SLICE_P, rec.SLICE_B)),
    (dict(pic_width=64, pic_height=64, ctb_log2=4, min_cb_log2=3, max_tb_log2=4, qp=26,
          split_prob=0.5, sign_hiding=1, cb_offset=-3, cr_offset=4, max_depth_intra=2,
          intra_prob=0.3, amp=0), (rec.SLICE_I, rec.SLICE_P, rec.SLICE_B)),
    (dict(pic_width=128, pic_height=128, ctb_log2=6, min_cb_log2=4, max_tb_log2=5, qp=34,
          split_prob=0.6, sign_hiding=1, fragile_merge=0.5, merge_prob=0.7, num_ref_l0=3,
          num_ref_l1=2, max_merge_cand=3), (rec.SLICE_I, rec.SLICE_P, rec.SLICE_B)),
    (dict(pic_width=32, pic_height=128, ctb_log2=5, min_cb_log2=3, max_tb_log2=5, qp=30,
          split_prob=0.6, wide=0.3, wide_range=(64, 3000), sign_hiding=1),
     (rec.SLICE_I, rec.SLICE_P)),
    (dict(pic_width=64, pic_height=128, ctb_log2=5, min_cb_log2=3, max_tb_log2=4, qp=28,
          split_prob=0.5, skip_row_start=1, cb_offset=6, cr_offset=-5, sign_hiding=1,
          max_depth_inter=1), (rec.SLICE_P, rec.SLICE_B)),
    (dict(pic_width=64, pic_height=64, ctb_log2=5, min_cb_log2=3, max_tb_log2=5, qp=30,
          split_prob=0.3, dense=0.3, dense_positive=1, residual_prob=1.0),
     (rec.SLICE_I, rec.SLICE_P)),
]


# Code each slice twice, with WPP and cabac_init_flag toggled, which changes
# every coded byte but not the reconstruction. Both bitstreams carry parameter
# sets and an intra reference picture, and the external decoder must decode
# both to identical pictures without errors.
def run_checks(passes=(0, 4, 7), seeds=(1, 2), verbose=True):
    passed = failed = 0
    for number, (fields, slice_types) in enumerate(CHECKS):
        for slice_type in slice_types:
            for seed in seeds:
                for k in passes:
                    base = dict(fields, slice_type=slice_type, max_records=4096)
                    name = "check %d type %d seed %d pass %d" % (number, slice_type, seed, k)
                    try:
                        first, problems = decode(bitstream(dict(base, wpp=0, cabac_init_flag=0), seed, k))
                        second, more = decode(bitstream(dict(base, wpp=1, cabac_init_flag=1), seed, k))
                        assert not problems + more, "decoder reports: %s" % "; ".join(problems + more)
                        expected = 1 if slice_type == rec.SLICE_I else 2
                        assert len(first) == expected and len(second) == expected, "frames missing"
                        assert first == second, "pictures differ"
                    except Exception as error:
                        failed += 1
                        print("%s FAILED: %s" % (name, error), flush=True)
                    else:
                        passed += 1
                        if verbose:
                            print("%s passed" % name, flush=True)
    return passed, failed


def main():
    if importlib.util.find_spec("av") is None:
        print("PyAV is not installed, so the conformance check cannot run")
        return 1
    passed, failed = run_checks()
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
