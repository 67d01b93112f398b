"""Trace of one pass"""

import argparse
import os
import sys

from . import records as rec
from .binarizer import STEP_BINS, STEP_NAMES, STEP_SLICE_START
from .casefile import read_slices
from .parser import TOK_CTU_END, TOK_ELEM, TOK_GROUP, TOK_SLICE, TOK_TB, TOKEN_NAMES
from .passes import PassResult, SliceResult

STREAMS = """Slices count from 0. WHAT selects the stream:

tokens   one syn_token_t a line, kind name then its fields by package name;
         group_level lists the 16 levels from scan position 0
steps    one step_t a line; byp lists byp[0] first
chunks   one chunk a line for each STEP_BINS step: count, bits (most
         significant first, count digits), carry, flush, end_of_slice
bytes    the coded bytes in hex, 16 a line, by substream, with raw and
         escaped sizes
results  the result of every pass and the selection
"""

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

TOKEN_FIELDS = {
    TOK_SLICE: ("slice_qp", "init_type", "wpp", "sign_hiding", "slice_target", "slice_offset"),
    TOK_ELEM: ("elem_id", "elem_ctx_inc", "elem_value", "elem_param"),
    TOK_TB: ("tb_cidx", "tb_log2_size", "tb_scan_idx", "tb_last_x", "tb_last_y"),
    TOK_GROUP: ("group_index", "group_level"),
    TOK_CTU_END: ("ctu_end_of_slice", "ctu_row_end", "ctu_sync"),
}


def token_line(token):
    fields = []
    for name in TOKEN_FIELDS[token["kind"]]:
        value = token[name]
        if isinstance(value, list):
            value = ",".join(str(level) for level in value)
        fields.append("%s=%s" % (name, value))
    line = "%s %s" % (TOKEN_NAMES[token["kind"]], " ".join(fields))
    if token["kind"] == TOK_ELEM:
        line += "  # " + rec.ELEMENT_NAMES[token["elem_id"]]
    return line


def step_line(step):
    name = STEP_NAMES[step["kind"]]
    if step["kind"] == STEP_BINS:
        return ("%s byp_count=%d byp=%s bin_valid=%d bin_term=%d bin_value=%d ctx_idx=%d "
                "end_of_slice=%d row_end=%d" % (
                    name, step["byp_count"], "".join(map(str, step["byp"])) or "-",
                    step["bin_valid"], step["bin_term"], step["bin_value"], step["ctx_idx"],
                    step["end_of_slice"], step["row_end"]))
    if step["kind"] == STEP_SLICE_START:
        return "%s slice_qp=%d init_type=%d slice_target=%d slice_offset=%d" % (
            name, step["slice_qp"], step["init_type"], step["slice_target"], step["slice_offset"])
    return name


def chunk_line(chunk):
    bits = format(chunk["bits"], "0%db" % chunk["count"]) if chunk["count"] else "-"
    return "count=%d bits=%s carry=%d flush=%d end_of_slice=%d" % (
        chunk["count"], bits, chunk["carry"], chunk["flush"], chunk["end_of_slice"])


def byte_lines(packed):
    lines = []
    for index, substream in enumerate(packed.substreams):
        lines.append("# substream %d raw %d escaped %d" % (
            index, len(substream), packed.substream_sizes[index]))
        for first in range(0, len(substream), 16):
            lines.append(" ".join("%02x" % byte for byte in substream[first:first + 16]))
    lines.append("# raw %d escaped %d overflow %d entry_points %s" % (
        packed.raw_size, packed.escaped_size, int(packed.overflow),
        ",".join(map(str, packed.entry_points)) or "-"))
    return lines


def result_lines(result):
    lines = []
    for single in result.passes:
        packed = single.packed
        lines.append("pass %d offset %d regular %d bypass %d steps %d escaped_size %d overflow %d "
                     "entry_points %d" % (single.k, single.offset, single.regular, single.bypass,
                                          single.step_count, packed.escaped_size,
                                          int(packed.overflow), len(packed.entry_points)))
    lines.append(result.summary(0).replace("slice 0 ", "chosen "))
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description="Trace one pass of one slice of a case.", epilog=STREAMS,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--case", required=True)
    parser.add_argument("--slice", type=int, required=True)
    parser.add_argument("--pass", dest="pass_k", type=int, default=0)
    parser.add_argument("--what", choices=("tokens", "steps", "chunks", "bytes", "results"),
                        default="tokens")
    args = parser.parse_args(argv)

    folder = args.case if os.path.isdir(args.case) else os.path.join(CASES, args.case)
    slices = read_slices(folder)
    if not 0 <= args.slice < len(slices):
        parser.error("case has slices 0 to %d" % (len(slices) - 1))
    records = slices[args.slice]

    if args.what == "results":
        lines = result_lines(SliceResult(records))
    else:
        single = PassResult(records, args.pass_k)
        if args.what == "tokens":
            lines = [token_line(token) for token in single.tokens]
        elif args.what == "steps":
            lines = [step_line(step) for step in single.steps]
        elif args.what == "chunks":
            lines = [chunk_line(chunk) for chunk in single.chunks]
        else:
            lines = byte_lines(single.packed)
    sys.stdout.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
