#!/usr/bin/env python3
# Stage inputs and stamps

import argparse
import os
import re
import subprocess
import sys

STAGES = ["synth", "floorplan", "pdn", "global_place", "place", "cts", "global_route", "detail_route",
          "eco"] + [f"eco{round_index}" for round_index in range(2, 11)] + ["finish", "gds", "abstract", "place_image",
          "final_image"]
LEVELS = ["sfs_slice", "sfs_top"]
REVISIONS = ["a", "b"]

# Switches that a stage may read without writing them into its stamp
NOT_IN_STAMPS = {
    "LEVEL": "each level builds in its own folder",
    "REV": "each revision builds in its own folder",
    "THREADS": "it sets the thread count of a session",
    "FLOW_HOME": "it names the platform kit, which lies outside the project",
    "YOSYS": "it names a tool's command",
    "OPENROAD": "it names a tool's command",
    "KLAYOUT": "it names a tool's command",
}

# Misses that stand until the stage's inputs hold the file, printed on every run
LISTED_MISSES = {}

SOURCE_LINE = re.compile(r"(?:^\s*|[;{]\s*)source\s+([^\s;}]+\.tcl)(?=[\s;}]|$)")
TCL_ENV = re.compile(r"::env\((\w+)\)")
PYTHON_ENV = re.compile(r"os\.(?:environ(?:\.get)?|getenv)\s*[\[(]\s*[\"'](\w+)[\"']")
PYTHON_IMPORT = re.compile(r"^\s*(?:from|import)\s+(\w+)")
RECIPE_SCRIPT = re.compile(r"(?:^|\s)(flow/\S+\.(?:tcl|py))(?=\s|$)")
RULE_LINE = re.compile(r"^([^:=\s][^:=]*?)\s*(?:::|&:|:)(?!=)\s*(.*)$")
TARGET_VARIABLE = re.compile(r"^[.\w]+\s*(?::=|::=|\?=|\+=|=)")
SWITCH_LINE = re.compile(r"^\s*(?:export\s+)?([A-Z][A-Z0-9_]*)\s*\?=\s*(.*?)\s*$")


def fail(message):
    print(f"stage-inputs: FAIL, {message}")
    sys.exit(1)


# Run make on its own, without the settings of a make that runs this script
def run_make(makefile, settings, arguments):
    environment = {name: os.environ[name] for name in ("PATH", "HOME") if name in os.environ}
    environment["LC_ALL"] = "C"
    command = ["make", "--no-print-directory", "-f", makefile] + arguments
    command += [f"{name}={value}" for name, value in settings.items()]
    result = subprocess.run(command, capture_output=True, text=True, env=environment)
    if result.returncode not in (0, 1):
        fail(f"make {' '.join(f'{name}={value}' for name, value in settings.items())} stopped:\n{result.stderr.strip()}")
    return result.stdout


# Read the rules from make's database
def read_database(makefile, settings):
    text = run_make(makefile, settings, ["-pq", "--eval", "stage-check-none:", "stage-check-none"])
    parts = text.split("\n# Files\n", 1)
    if len(parts) != 2:
        fail("make printed no file database")
    rules = {}
    for entry in parts[1].split("\n\n"):
        lines = entry.split("\n")
        heads = [RULE_LINE.match(line) for line in lines if line and not line.startswith(("#", "\t"))]
        heads = [head for head in heads if head and not TARGET_VARIABLE.match(head.group(2))]
        if heads:
            recipe = [line[1:] for line in lines if line.startswith("\t")]
            rules[heads[0].group(1)] = (heads[0].group(2).split(), recipe)
    return rules


# Find a stage's recipe and the update_stamp call of its stamp
def stage_rules(rules, stage):
    if stage not in rules:
        fail(f"make has no stage target '{stage}'")
    recipe = []
    stamps = set()
    for output in rules[stage][0]:
        prerequisites, lines = rules.get(output, ([], []))
        recipe += lines
        stamps.update(name for name in prerequisites if name.endswith(".stamp"))
    if len(stamps) != 1:
        fail(f"stage {stage} has {len(stamps)} stamps ({' '.join(sorted(stamps)) or 'none'})")
    stamp = stamps.pop()
    calls = [line for line in rules.get(stamp, ([], []))[1] if "update_stamp" in line]
    if len(calls) != 1:
        fail(f"the recipe of {stamp} does not call update_stamp once")
    return recipe, calls[0]


# Let make expand each stamp line and recipe, and the variables that the scripts read
def expand(makefile, settings, stages, names):
    printed = []
    for stage, (recipe, call) in stages.items():
        printed.append(f"$(info @@stamp {stage})$(info {call})")
        printed.append(f"$(info @@recipe {stage})" + "".join(f"$(info {line})" for line in recipe))
    printed += [f"$(info @@variable {name})$(info $({name}))" for name in sorted(names)]
    text = run_make(makefile, settings, ["-s", "--eval", "stage-check-print:\n\t@:" + "".join(printed),
                                         "stage-check-print"])
    result = {"stamp": {}, "recipe": {}, "variable": {}}
    body = None
    for line in text.split("\n"):
        if line.startswith("@@"):
            kind, name = line[2:].split(" ", 1)
            body = result[kind].setdefault(name, [])
        elif body is not None:
            body.append(line)
    for kind in result:
        result[kind] = {name: "\n".join(lines).strip() for name, lines in result[kind].items()}
    for stage, text in result["stamp"].items():
        match = re.search(r'echo "([^"]*)"; sha256sum (.*?) \| cut', text)
        if not match:
            fail(f"no stamp line in the expansion of the {stage} stamp:\n{text}")
        result["stamp"][stage] = (match.group(1), match.group(2).split())
    return result


# Follow the project scripts that a script sources or imports
def script_closure(script, level, revision):
    found = {}
    waiting = [(script, None)]
    while waiting:
        path, parent = waiting.pop()
        if path in found:
            continue
        if not os.path.isfile(path):
            fail(f"{parent or 'a recipe'} reads {path}, which does not exist")
        found[path] = parent
        folder = os.path.dirname(path)
        with open(path) as handle:
            lines = handle.read().split("\n")
        for line in lines:
            if line.lstrip().startswith("#"):
                continue
            if path.endswith(".tcl"):
                names = SOURCE_LINE.findall(line)
            else:
                module = PYTHON_IMPORT.match(line)
                names = [os.path.join(folder, module.group(1) + ".py")] if module else []
                names = [name for name in names if os.path.isfile(name)]
            for name in names:
                name = re.sub(r"\$\{?level\}?|\$::env\(LEVEL\)", level, name)
                name = re.sub(r"\$\{?rev\}?|\$::env\(REV\)", revision, name)
                if re.match(r"\$\{?platform\b", name):
                    continue
                if "$" in name:
                    fail(f"{path} sources {name}, which this check cannot resolve")
                waiting.append((os.path.normpath(name), path))
    return found


def environment_names(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            for line in handle:
                if not line.lstrip().startswith("#"):
                    names.update((TCL_ENV if path.endswith(".tcl") else PYTHON_ENV).findall(line))
    return names


# Collect the Makefile's switches and the values that the flow tests them for
def read_switches(makefile):
    switches = {}
    with open(makefile) as handle:
        for line in handle:
            match = SWITCH_LINE.match(line)
            if match and match.group(1) not in switches:
                switches[match.group(1)] = match.group(2)
    texts = [open(makefile).read()]
    for folder in ("flow", "flow/scripts"):
        texts += [open(os.path.join(folder, name)).read() for name in sorted(os.listdir(folder))
                  if name.endswith((".tcl", ".py"))]
    text = "\n".join(texts)
    alternates = {}
    for name, default in switches.items():
        values = set(re.findall(rf"if(?:n?eq)\s*\(\$\({name}\),\s*([^)\s]+)\)", text))
        values.update(re.findall(rf"if(?:n?eq)\s*\(([^$,\s]+),\s*\$\({name}\)\)", text))
        values.update(re.findall(rf"\$\(filter\s+([^,$\s]+),\s*\$\({name}\)\)", text))
        values.update(re.findall(rf"env\({name}\)\s*(?:eq|==|ne|!=)\s*\"?([\w.-]+)", text))
        if default in ("0", "1"):
            values.add("1" if default == "0" else "0")
        values.discard(default)
        alternates[name] = sorted(values) or ["stage-check"]
    return switches, alternates


def check_level(makefile, level, revision, varied, alternates):
    misses = []
    base = {"LEVEL": level, "REV": revision}
    stages = {stage: stage_rules(read_database(makefile, base), stage) for stage in STAGES}

    # Find each stage's scripts and the variables that they read
    reads = {}
    for stage, (recipe, _) in stages.items():
        scripts = {}
        for line in recipe:
            for script in RECIPE_SCRIPT.findall(line):
                scripts.update(script_closure(script, level, revision))
        reads[stage] = (scripts, environment_names(scripts))
    names = set().union(*(stage_names for _, stage_names in reads.values()))
    expanded = expand(makefile, base, stages, names)

    # Hold the inputs to the scripts and to the project files that the variables name
    for stage, (scripts, stage_names) in reads.items():
        inputs = expanded["stamp"][stage][1]
        for script, parent in sorted(scripts.items()):
            if script not in inputs:
                reader = f"sourced by {parent}" if parent else "run by the recipe"
                misses.append((stage, script, f"{script} ({reader}) is not among the stage's inputs"))
        for name in sorted(stage_names):
            for word in expanded["variable"].get(name, "").split():
                if os.path.isfile(word) and not word.startswith("build/") and word not in inputs:
                    misses.append((stage, word, f"{word} (${name}) is not among the stage's inputs"))

    # Vary each switch, and compare what the stages read with their stamps
    reached = {}
    for switch in varied:
        for value in alternates[switch]:
            settings = dict(base, **{switch: value})
            other_stages = {stage: stage_rules(read_database(makefile, settings), stage) for stage in STAGES}
            other = expand(makefile, settings, other_stages, names)
            for stage, (_, stage_names) in reads.items():
                changed = [name for name in sorted(stage_names)
                           if other["variable"].get(name) != expanded["variable"].get(name)]
                if not changed and other["recipe"][stage] == expanded["recipe"][stage]:
                    continue
                reached.setdefault(f"{switch}={value}", []).append(stage)
                if other["stamp"][stage] == expanded["stamp"][stage]:
                    what = f"its scripts read {' '.join(changed)}" if changed else "its recipe changes"
                    header = expanded["stamp"][stage][0]
                    misses.append((stage, None, f"{switch}={value} changes the stage ({what}), "
                                                f"but not its stamp line '{header}'"))

    script_count = sum(len(scripts) for scripts, _ in reads.values())
    summary = ", ".join(f"{setting} ({' '.join(changed_stages)})" for setting, changed_stages in reached.items())
    print(f"stage-inputs: {level}-{revision}, {len(STAGES)} stages, {script_count} scripts read, "
          f"switches that change a stage: {summary or 'none'}")
    return misses


def main():
    parser = argparse.ArgumentParser(description="Hold every flow stage's stamp to what the stage reads")
    parser.add_argument("--makefile", default="Makefile", help="the Makefile to check (default: Makefile)")
    arguments = parser.parse_args()
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    makefile = arguments.makefile

    # Name the switches that are varied and those that are not
    switches, alternates = read_switches(makefile)
    for name, reason in NOT_IN_STAMPS.items():
        if name in switches:
            print(f"stage-inputs: {name} is not held to the stamps ({reason})")
    varied = [name for name in switches if name not in NOT_IN_STAMPS]
    print(f"stage-inputs: {makefile}, varying {' '.join(varied)}")

    # Check every level and revision, then sort the misses from the listed ones
    failed = []
    listed_seen = set()
    for level in LEVELS:
        for revision in REVISIONS:
            for stage, name, text in check_level(makefile, level, revision, varied, alternates):
                line = f"{level}-{revision} {stage}: {text}"
                if (stage, name) in LISTED_MISSES:
                    listed_seen.add((stage, name))
                    print(f"stage-inputs: listed miss {line}, which stands because {LISTED_MISSES[stage, name]}")
                else:
                    failed.append(line)
    for stage, name in sorted(set(LISTED_MISSES) - listed_seen):
        failed.append(f"the listed miss of {name} in {stage} no longer occurs: remove it from LISTED_MISSES")

    for line in failed:
        print(f"stage-inputs: MISS {line}")
    if failed:
        print(f"stage-inputs: FAIL, {len(failed)} misses")
        return 1
    print(f"stage-inputs: PASS, {len(listed_seen)} listed misses stand")
    return 0


if __name__ == "__main__":
    sys.exit(main())
