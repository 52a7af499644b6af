#!/usr/bin/env python3
# Streaming power configuration

import argparse
import json
import re
import subprocess
import tomllib
from pathlib import Path

STREAM_BENCH = "eco/r12/stream_tb.sv"
STREAM_TOP = "dpd_chain_stream_tb"
STREAM_RUN = "stream_cycles=4096"
WINDOW = ("stream_start_ns", "stream_end_ns")


def replace_once(text, pattern, replacement, what):
    result, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        raise SystemExit("power_config: %s not found in the configuration" % what)
    return result


def main():
    parser = argparse.ArgumentParser(description="Write a configuration that measures a partition's power on the streaming bench")
    parser.add_argument("config", help="sign-off configuration of the partition, for example signoff/dpd_chain-eco1.toml")
    parser.add_argument("--out", required=True, help="folder for the configuration and its design description")
    arguments = parser.parse_args()

    source_text = Path(arguments.config).read_text()
    source = tomllib.loads(source_text)
    name = source.get("name", Path(arguments.config).stem) + "-stream"
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # Design description with the streaming bench in place of the partition bench
    design = json.loads(Path(source["design"]).read_text())
    bench_folder = Path(design["bench"]["files"][0]).parent
    package = bench_folder / "dpd_bench_pkg.sv"
    if not package.is_file():
        raise SystemExit("power_config: the bench package %s does not exist" % package)
    design["bench"] = {
        "top": STREAM_TOP,
        "files": [str(package), STREAM_BENCH],
        "inc": design["bench"].get("inc", []),
        "data": design["bench"].get("data", []),
        "plusargs": ["+" + STREAM_RUN],
    }
    design_path = out / (name + ".json")
    design_path.write_text(json.dumps(design, indent=2) + "\n")

    # Same configuration with its own name, that design and the streaming window
    text = replace_once(source_text, r'^name = ".*"$', 'name = "%s"' % name, "name")
    text = replace_once(text, r'^design = ".*"$', 'design = "%s"' % design_path, "design")
    power = '[power]\nworkload = "%s"\nfrom_ns = "%s"\nto_ns = "%s"\n' % ((STREAM_RUN,) + WINDOW)
    text = replace_once(text, r'^\[power\]\n(?:(?!\[).*\n)*?(?=\n|\[)', power, "[power] table")
    config_path = out / (name + ".toml")
    config_path.write_text(text)

    # Show that only the workload's keys differ
    written = tomllib.loads(text)
    changed = []
    for key in sorted(set(source) | set(written)):
        if key == "power":
            for inner in sorted(set(source.get("power", {})) | set(written.get("power", {}))):
                if source.get("power", {}).get(inner) != written.get("power", {}).get(inner):
                    changed.append("power.%s = %r" % (inner, written["power"].get(inner)))
        elif source.get(key) != written.get(key):
            changed.append("%s = %r" % (key, written.get(key)))
    for item in changed:
        print("power_config: %s" % item)
    unexpected = [item for item in changed if not re.match(r"(name|design|power\.(workload|from_ns|to_ns)) =", item)]
    if unexpected:
        raise SystemExit("power_config: unexpected changes %s" % unexpected)

    subprocess.run(["signoff", "validate", str(config_path)], check=True)
    print("power_config: wrote %s with the bench %s of %s" % (config_path, STREAM_TOP, design_path))


if __name__ == "__main__":
    main()
