#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from handoff_views import ViewError, sdc_commands

ROOT = Path(__file__).resolve().parent.parent

# Commands whose every use needs a written reason. create_clock needs one only on an inner pin.
EXCEPTIONS = {"set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_case_analysis",
              "set_disable_timing", "set_clock_groups", "set_clock_sense", "set_sense", "set_data_check",
              "create_generated_clock", "create_clock"}
VALUE_OPTIONS = {"-name", "-comment", "-period", "-waveform", "-source", "-master_clock", "-divide_by",
                 "-multiply_by", "-edges", "-edge_shift", "-duty_cycle", "-pulse", "-clock"}
CASE_VALUES = {"zero": "0", "one": "1", "rising": "rise", "falling": "fall"}
GETTERS = {"get_ports": "ports", "get_pins": "pins", "get_clocks": "clocks", "get_cells": "cells",
           "get_nets": "nets", "get_lib_cells": "lib_cells", "get_lib_pins": "lib_pins"}
CONTROL = re.compile(r"^(\}\s*)?((if|elseif|else|switch|foreach|for|while)\b.*|[\w\s-]+)\{$|^\}$")
LABEL = re.compile(r"^[A-Z0-9 ,/-]+$")


class ReasonError(Exception):
    pass


# WORDS

def split_words(text):
    """Tcl words of one command, with bracketed and braced words kept whole."""
    words, index = [], 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        start, depth = index, 0
        while index < len(text) and (depth or not text[index].isspace()):
            if text[index] in "[{":
                depth += 1
            elif text[index] in "]}":
                depth -= 1
                if depth < 0:
                    raise ReasonError(f"unbalanced {text[index]} in: {text}")
            index += 1
        if depth:
            raise ReasonError(f"unbalanced brackets in: {text}")
        words.append(text[start:index])
    return words


def objects_of(word):
    """The set of kind:name of a written object word, or None for a plain word."""
    if not word.startswith("["):
        return None
    inner = word[1:-1].strip()
    head, _, rest = inner.partition(" ")
    if head == "list":
        found = set()
        for part in split_words(rest):
            part_objects = objects_of(part)
            if part_objects is None:
                raise ReasonError(f"cannot read {part} in {word}")
            found |= part_objects
        return found
    if head not in GETTERS:
        raise ReasonError(f"cannot read {word}")
    names = rest.strip().replace("\\", "")
    if names.startswith("{") and names.endswith("}"):
        names = names[1:-1]
    return {f"{GETTERS[head]}:{name}" for name in names.split()}


def recorded_objects(word):
    if not word.startswith("@"):
        return None
    return {item.replace("\\", "") for item in word[1:].split("|")}


def number(word):
    try:
        return f"{float(word):.4f}"
    except ValueError:
        return None


def key_of(command, words, read_objects):
    """Command, flags and values, and the object sets by option (positional sets under '')."""
    flags, values, objects = set(), [], []
    index = 0
    while index < len(words):
        word = words[index]
        found = read_objects(word)
        if found is not None:
            objects.append(("", frozenset(found)))
        elif word in VALUE_OPTIONS and index + 1 < len(words):
            values.append((word, words[index + 1].strip("{}")))
            index += 1
        elif word.startswith("-") and number(word) is None:
            following = read_objects(words[index + 1]) if index + 1 < len(words) else None
            if following is not None:
                objects.append((word, frozenset(following)))
                index += 1
            else:
                flags.add(word)
        else:
            plain = word.strip("{}")
            plain = CASE_VALUES.get(plain, plain) if command == "set_case_analysis" else plain
            values.append(("", number(plain) or plain))
        index += 1
    return {"command": command, "flags": frozenset(flags), "values": tuple(sorted(values)), "objects": objects}


def needs_reason(key):
    if key["command"] != "create_clock":
        return key["command"] in EXCEPTIONS
    return any(not item.startswith("ports:") for _, found in key["objects"] for item in found)


# SOURCE REASONS

def comment_above(lines, line_number):
    """The comment block that heads the command on the line, over openers and the exceptions of its group."""
    trailing = re.search(r";\s*#\s*(.+)$", lines[line_number - 1])
    if trailing:
        return [trailing.group(1).strip()]
    index = line_number - 2
    while index >= 0:
        text = lines[index].strip()
        if not text:
            return []
        if text.startswith("#"):
            block = []
            while index >= 0 and lines[index].strip().startswith("#"):
                block.insert(0, lines[index].strip().lstrip("#").strip())
                index -= 1
            if len(block) == 1 and LABEL.match(block[0]) or not any(block):
                return []
            return block
        first = text.split()[0]
        if not (CONTROL.match(text) or first in EXCEPTIONS or text.endswith("\\")):
            return []
        index -= 1
    return []


def read_record(path):
    records, files = [], {}
    for record_line, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) < 2:
            raise ReasonError(f"{path} line {record_line} has no caller: {line}")
        command, where, words = fields[0], fields[1], fields[2:]
        key = key_of(command, words, recorded_objects)
        if not needs_reason(key):
            continue
        reason, place = [], where
        match = re.match(r"^(.*):(\d+)$", where)
        if match:
            source = Path(match.group(1))
            if source not in files:
                files[source] = source.read_text().splitlines()
            line_number = int(match.group(2))
            lines = files[source]
            if line_number > len(lines) or command not in lines[line_number - 1]:
                raise ReasonError(f"line {line_number} of {source} is no {command}; the file changed after the session")
            reason = comment_above(lines, line_number)
            try:
                place = f"{source.resolve().relative_to(ROOT)}, line {match.group(2)}"
            except ValueError:
                place = f"{source.name}, line {match.group(2)}"
        records.append({"key": key, "reason": reason, "place": place})
    return records


# WRITTEN SDC

def covers(written, record):
    """The record is one of the source commands behind the written one: same values, overlapping objects."""
    if (written["command"], written["flags"], written["values"]) != \
            (record["command"], record["flags"], record["values"]):
        return False
    if sorted(option for option, _ in written["objects"]) != sorted(option for option, _ in record["objects"]):
        return False
    return all(any(other == option and found & wanted for other, wanted in record["objects"])
               for option, found in written["objects"])


def annotate(raw, records):
    lines, found = sdc_commands(raw)
    inserts, missing, checked = {}, [], 0
    for start, text in found:
        stripped = text.strip()
        if not stripped or stripped.startswith("#"):
            continue
        words = split_words(stripped)
        command = words[0]
        if command == "source":
            raise ReasonError(f"line {start + 1} sources another file: {stripped}")
        if any(word.startswith("/") for word in words):
            raise ReasonError(f"line {start + 1} names a path of this machine: {stripped[:120]}")
        if command not in EXCEPTIONS:
            continue
        key = key_of(command, words[1:], objects_of)
        if not needs_reason(key):
            continue
        checked += 1
        matches = [record for record in records if covers(key, record["key"])]
        covered = {option: set() for option, _ in key["objects"]}
        for record in matches:
            for option, wanted in record["key"]["objects"]:
                covered.setdefault(option, set()).update(wanted)
        uncovered = [option or "objects" for option, written_set in key["objects"] if not written_set <= covered[option]]
        silent = [record["place"] for record in matches if not record["reason"]]
        if not matches or uncovered or silent:
            detail = ("no source command matches" if not matches else
                      f"{', '.join(uncovered)} not covered by the source" if uncovered else
                      f"no comment at {'; '.join(silent)}")
            missing.append(f"line {start + 1}: {stripped[:100]}: {detail}")
            continue
        block = []
        for record in matches:
            text_lines = [f"# {line}" if line else "#" for line in record["reason"]]
            text_lines.append(f"#   ({record['place']})")
            if text_lines not in block:
                block.append(text_lines)
        inserts[start] = [line for lines_of in block for line in lines_of]
    if missing:
        raise ReasonError("exceptions without a reason:\n  " + "\n  ".join(missing))

    out = []
    for index, line in enumerate(lines):
        out.extend(inserts.get(index, []))
        out.append(line)
    return "\n".join(out) + "\n", checked


def main():
    parser = argparse.ArgumentParser(description="Put each exception's reason from the source SDC into an SDC "
                                                 "written by write_sdc, and refuse one without a reason.")
    parser.add_argument("raw", type=Path, help="the SDC as write_sdc left it")
    parser.add_argument("record", type=Path, help="the exception record of the session that wrote it")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        records = read_record(args.record)
        text, checked = annotate(args.raw.read_text(), records)
    except (OSError, ReasonError, ViewError) as error:
        sys.exit(f"handoff_sdc_reasons: {args.raw.name}: {error}")
    args.out.write_text(text)
    print(f"{args.out.name}: {checked} exceptions, each with its reason")


if __name__ == "__main__":
    main()
