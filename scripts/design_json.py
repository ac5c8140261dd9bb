#!/usr/bin/env python3
"""Writes design.json and designs/*.json from the RTL tree; run `make designs` after adding a file."""
import glob
import json
import sys

RUNS = [
    "+test=workload",
    "+test=miss",
    "+test=near",
    "+test=order",
    "+test=ecc_data",
    "+test=ecc_tag",
    "+test=reset_core",
    "+test=reset_axi",
    "+test=axi",
    "+test=reuse",
    "+test=random +seed=1",
    "+test=random +seed=2",
]

BENCH = ["model/llc_ref_pkg.sv", "tb/llc_bank_env_pkg.sv"]

# The late change of the quadrant builds from the patched copy that `make eco-src` writes. Its bench case
# follows ecc_data in that run, because the sign-off bench takes twelve runs at most.
ECO_SRC = "build/eco/src"
ECO_RUNS = [run + " +eco_merge" if run == "+test=ecc_data" else run for run in RUNS]


def rtl(folder):
    files = sorted(glob.glob(f"rtl/{folder}/*.sv"))
    packages = [name for name in files if name.endswith("_pkg.sv")]
    return packages + [name for name in files if name not in packages]


def bench_files():
    others = sorted(set(glob.glob("tb/*.sv")) - set(BENCH))
    return BENCH + others


def design(top, files, rest, instance, macros, level):
    bench = {
        "top": "llc_bank_tb",
        "files": rest + bench_files(),
        "inc": [],
        "data": [],
        "seconds": 40,
        "plusargs": RUNS,
    }
    if instance:
        bench["instance"] = instance
    return {
        "top": top,
        "files": files,
        "inc": [],
        "clocks": [{"port": "clk", "period_ns": 0.909, "target_ns": 0.909}]
        + ([{"port": "axi_clk", "period_ns": 1.818, "target_ns": 1.818}] if top == "llc_bank" else []),
        "reset": {"port": "rst_n", "active": "low", "sync": top != "llc_bank"},
        "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": False}] if top == "llc_bank" else [],
        "bench": bench,
        "spec": "doc/plan.rst",
        "model": "model/llc_ref_pkg.sv",
        "macros": macros,
        "platform": "asap7",
        "flow": {"config": f"flow/{level}/config.mk", "sdc": [f"constraints/{level}_func.sdc"]},
        "goal": {"figure": None, "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }


def eco(content):
    def patched(names):
        return [f"{ECO_SRC}/{name}" if name.startswith(("rtl/", "model/", "tb/")) else name for name in names]

    content = json.loads(json.dumps(content))
    content["files"] = patched(content["files"])
    content["bench"]["files"] = patched(content["bench"]["files"])
    if not any(run.endswith(" +eco_merge") for run in ECO_RUNS):
        sys.exit("no run of the quadrant change takes +eco_merge")
    content["bench"]["plusargs"] = ECO_RUNS
    content["model"] = patched([content["model"]])[0]
    return content


def main():
    common = rtl("common")
    quad = rtl("quad")
    tag = rtl("tag")
    top = rtl("top")
    everything = common + quad + tag + top
    outputs = {
        "design.json": design("llc_bank", everything, [], None,
                              ["fakeram_256x128", "fakeram_256x64", "fakeram7_64x256", "fakeregfile_128x64", "llc_quad", "llc_tag"], "llc_bank"),
        "designs/llc_quad.json": design("llc_quad", common + quad, tag + top, "dut.u_quad0",
                                        ["fakeram_256x128", "fakeram_256x64", "fakeram7_64x256", "fakeregfile_128x64"], "llc_quad"),
        "designs/llc_tag.json": design("llc_tag", common + tag, quad + top, "dut.u_tag",
                                       ["fakeram_256x128", "fakeregfile_128x64", "fakeram_256x64", "fakeram7_64x256"], "llc_tag"),
    }
    outputs["designs/llc_quad_eco.json"] = eco(outputs["designs/llc_quad.json"])
    outputs["designs/llc_bank_eco.json"] = eco(outputs["design.json"])
    check = "--check" in sys.argv
    stale = []
    for path, content in outputs.items():
        text = json.dumps(content, indent=2) + "\n"
        if check:
            try:
                current = open(path).read()
            except FileNotFoundError:
                current = ""
            if current != text:
                stale.append(path)
        else:
            with open(path, "w") as handle:
                handle.write(text)
    if stale:
        print("out of date: " + " ".join(stale))
        sys.exit(1)


main()
