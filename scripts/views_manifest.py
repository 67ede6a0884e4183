#!/usr/bin/env python3

import argparse
import datetime
import hashlib
import os
import subprocess
import sys
import tomllib

GENERATOR = "scripts/views_manifest.py"
MANIFEST = "manifest.txt"

# Sign-off's own corners for ASAP7 when a configuration lists none, all extracted with the
# platform's one rule set.
KIT_CORNERS = ("SS", "TT", "FF")
KIT_RULES = "$FLOW_HOME/platforms/asap7/rcx_patterns.rules"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"views_manifest: git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


def tool_version(command):
    result = subprocess.run(command, capture_output=True, text=True)
    lines = (result.stdout + result.stderr).strip().splitlines()
    if result.returncode or not lines:
        sys.exit(f"views_manifest: {' '.join(command)} failed")
    return lines[0].strip()


def expand(path):
    return os.path.expandvars(path.replace("$FLOW_HOME", os.environ.get("FLOW_HOME", "/opt/orfs/flow")))


def signoff_corners(config):
    """Corner name to extraction rules, as the sign-off configuration and its includes give them."""
    corners = {}
    pending = [config]
    while pending:
        path = pending.pop(0)
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
        included = data.get("include", [])
        pending.extend([included] if isinstance(included, str) else included)
        for entry in data.get("corner", []):
            if entry.get("rcx"):
                corners[entry["name"]] = entry["rcx"]
            else:
                corners.setdefault(entry["name"], KIT_RULES)
    if not corners:
        corners = {name: KIT_RULES for name in KIT_CORNERS}
    return {name: expand(rules) for name, rules in corners.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--database", required=True, help="the database that the views were written from")
    parser.add_argument("--run", default="", help="the run's name, as in the table of runs")
    parser.add_argument("--clocks", choices=("propagated", "ideal"), required=True)
    parser.add_argument("--rules", help="extraction rules of the SPEF; without them the SPEF is an estimate")
    parser.add_argument("--signoff", required=True, help="the level's sign-off configuration")
    args = parser.parse_args()

    if not os.path.isfile(args.database):
        sys.exit(f"views_manifest: cannot read {args.database}")
    names = sorted(name for name in os.listdir(args.views) if name != MANIFEST)
    if not names:
        sys.exit(f"views_manifest: {args.views} holds no views")

    # PARASITICS
    # Sign-off extracts once for each rule set and times every corner on that rule set's SPEF,
    # so the views need one SPEF for each rule set that its corners name.
    corners = signoff_corners(args.signoff)
    rule_sets = sorted(set(corners.values()))
    if args.rules:
        missing = [rules for rules in rule_sets if not os.path.isfile(rules)]
        if missing:
            sys.exit(f"views_manifest: cannot read the sign-off extraction rules {missing[0]}")
        if len(rule_sets) != 1:
            sys.exit(f"views_manifest: {args.signoff} extracts with {len(rule_sets)} rule sets "
                     f"({', '.join(rule_sets)}), and the views hold one SPEF")
        if sha256(args.rules) != sha256(rule_sets[0]):
            sys.exit(f"views_manifest: the SPEF was extracted with {args.rules}, "
                     f"but {args.signoff} extracts with {rule_sets[0]}")
        parasitics = f"extracted with {rule_sets[0]} sha256 {sha256(rule_sets[0])}"
    else:
        parasitics = "estimated from placement, not extracted"
    spef = f"{args.level}.spef"
    if spef not in names:
        sys.exit(f"views_manifest: {args.views} has no {spef}")

    # PROVENANCE
    commit = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no").splitlines()
    if changed:
        commit += f" with uncommitted changes in {len(changed)} files"
    written = datetime.datetime.fromtimestamp(os.path.getmtime(args.database), datetime.timezone.utc)
    run = args.run or f"unnamed, database of {written:%Y-%m-%d %H:%M} UTC"

    lines = [
        f"generator   {GENERATOR}",
        f"level       {args.level}",
        f"commit      {commit}",
        f"run         {run}",
        f"database    {args.database} sha256 {sha256(args.database)}",
        f"clocks      {args.clocks}",
        f"parasitics  {parasitics}",
        f"spef        {spef} for corners {' '.join(corners)}",
        f"openroad    {tool_version(['openroad', '-version'])}",
        f"klayout     {tool_version(['klayout', '-v'])}",
    ]
    for name in names:
        path = os.path.join(args.views, name)
        lines.append(f"file        {os.path.getsize(path)} {sha256(path)} {name}")

    with open(os.path.join(args.views, MANIFEST), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"views_manifest: {len(names)} files in {os.path.join(args.views, MANIFEST)}")


if __name__ == "__main__":
    main()
