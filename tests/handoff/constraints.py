# ===========================================================================
# constraints.py
# Hand-off SDC of a mode against the committed one
# ===========================================================================

import re

# Both files are compared as OpenSTA's write_sdc gives them, after the timer
# has read them. Every command that it can write for this design is listed,
# and any other stops the reading.
OBJECTS = {"get_ports": "port", "get_pins": "pin", "get_clocks": "clock", "get_cells": "cell", "get_nets": "net",
           "get_lib_cells": "lib_cell"}
EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay")
DELAYS = ("set_input_delay", "set_output_delay")
OTHERS = ("current_design", "create_generated_clock", "set_clock_uncertainty", "set_propagated_clock",
          "set_clock_latency", "set_clock_transition", "set_clock_groups", "set_clock_sense", "set_sense",
          "set_timing_derate", "set_load", "set_driving_cell", "set_input_transition", "set_max_transition",
          "set_max_capacitance", "set_max_fanout", "set_disable_timing", "set_logic_zero", "set_logic_one",
          "set_operating_conditions", "set_max_area", "set_data_check")
VALUE_OPTIONS = ("-name", "-period", "-waveform", "-clock", "-reference_pin", "-from", "-to", "-through",
                 "-rise_from", "-fall_from", "-rise_to", "-fall_to", "-rise_through", "-fall_through", "-lib_cell",
                 "-pin", "-from_pin", "-library", "-input_transition_rise", "-input_transition_fall", "-group",
                 "-source", "-master_clock", "-divide_by", "-multiply_by", "-edges", "-edge_shift", "-duty_cycle",
                 "-comment", "-clocks")
ORDERED_OPTIONS = ("-through", "-rise_through", "-fall_through", "-waveform", "-edges", "-edge_shift")

# Two registers that each tool takes for the one nearest the mean clock
# arrival can differ where the layout tool's timer and OpenSTA differ in the
# last digits. A budget against another register matches when OpenSTA puts
# its clock arrival within this many ps of the reference's register, a tenth
# of the hold uncertainty of every clock.
REFERENCE_PIN_PS = 1.0


class ConstraintsError(Exception):
    pass


# ---------------------------------------------------------------------------
# Reading
# ---------------------------------------------------------------------------
def number(word):
    try:
        return round(float(word), 3)
    except ValueError:
        return None


def words_of(text, where, position=0, closing=None):
    """Words of one Tcl command: a bracketed object query becomes a
    frozenset of (kind, name), a braced word its text, a number a float."""
    words = []
    while position < len(text):
        char = text[position]
        if char.isspace():
            position += 1
        elif char == closing:
            return words, position + 1
        elif char == "[":
            inner, position = words_of(text, where, position + 1, "]")
            words.append(query(inner, where))
        elif char == "{":
            end = text.find("}", position)
            if end < 0:
                raise ConstraintsError("%s: a brace is not closed" % where)
            value = text[position + 1:end]
            parts = [number(part) for part in value.split()]
            if len(parts) > 1 and None not in parts:
                words.append(tuple(parts))
            else:
                words.append(number(value) if number(value) is not None else value)
            position = end + 1
        else:
            match = re.compile(r"[^\s\[\]{}]+").match(text, position)
            if not match:
                raise ConstraintsError("%s: '%s' not read" % (where, text[position:position + 40]))
            value = match.group(0)
            words.append(number(value) if number(value) is not None else value)
            position = match.end()
    if closing:
        raise ConstraintsError("%s: '[' is not closed" % where)
    return words, position


def query(words, where):
    if words and words[0] == "list":
        members = set()
        for word in words[1:]:
            if not isinstance(word, frozenset):
                raise ConstraintsError("%s: list of '%s' not read" % (where, word))
            members |= word
        return frozenset(members)
    if len(words) == 2 and words[0] in OBJECTS and isinstance(words[1], str):
        return frozenset((OBJECTS[words[0]], name) for name in words[1].split())
    raise ConstraintsError("%s: '[%s]' not read" % (where, " ".join(str(word) for word in words)))


class Command:
    def __init__(self, words, where):
        self.name = words[0]
        self.where = where
        self.flags = set()
        self.options = {}
        self.arguments = []
        position = 1
        while position < len(words):
            word = words[position]
            if isinstance(word, str) and word.startswith("-") and number(word) is None:
                if word in VALUE_OPTIONS:
                    if position + 1 >= len(words):
                        raise ConstraintsError("%s: %s has no value" % (where, word))
                    self.options.setdefault(word, []).append(words[position + 1])
                    position += 2
                    continue
                self.flags.add(word)
            else:
                self.arguments.append(word)
            position += 1

    def key(self):
        """The whole command in one hashable form, lists of objects unordered
        and options in order only where order matters."""
        options = []
        for option, values in sorted(self.options.items()):
            if option not in ORDERED_OPTIONS:
                values = sorted(values, key=show)
            options.append((option, tuple(values)))
        return (self.name, tuple(sorted(self.flags)), tuple(options), tuple(self.arguments))


def show(value):
    if isinstance(value, frozenset):
        names = sorted(name for kind, name in value)
        return names[0] if len(names) == 1 else "{%s}" % " ".join(names)
    if isinstance(value, float):
        return "%g" % value
    if isinstance(value, tuple):
        return "{%s}" % " ".join(show(part) for part in value)
    return str(value)


def describe(key):
    name, flags, options, arguments = key
    parts = [name] + list(flags)
    for option, values in options:
        parts += ["%s %s" % (option, show(value)) for value in values]
    parts += [show(argument) for argument in arguments]
    text = " ".join(parts)
    return text if len(text) <= 160 else text[:157] + "..."


def read_sdc(path):
    """Commands of a file that write_sdc wrote."""
    commands = []
    lines = open(path).read().replace("\\\n", " ").split("\n")
    for index, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        where = "%s line %d" % (path, index)
        words, _ = words_of(text, where)
        if not words or not isinstance(words[0], str):
            raise ConstraintsError("%s: '%s' not read" % (where, text[:80]))
        if words[0] not in ("create_clock",) + DELAYS + EXCEPTIONS + ("set_case_analysis",) + OTHERS:
            raise ConstraintsError("%s: command %s not read" % (where, words[0]))
        commands.append(Command(words, where))
    return commands


def read_lines(path, kinds):
    """Lines of a session's listing, which must end with 'end'."""
    found, ended = [], False
    with open(path) as stream:
        for line in stream:
            words = line.split(None, 1)
            if words == ["end"]:
                ended = True
            elif words and words[0] in kinds:
                found.append((words[0], words[1].strip() if len(words) > 1 else ""))
            else:
                raise ConstraintsError("%s: '%s' not read" % (path, line.strip()))
    if not ended:
        raise ConstraintsError("%s: the timer stopped before the end" % path)
    return found


def read_arrivals(path):
    arrivals = {}
    for kind, text in read_lines(path, ("arrival", "missing")):
        words = text.split()
        if kind == "arrival" and len(words) == 3:
            arrivals[(words[0], words[1])] = float(words[2])
        elif kind == "missing" and len(words) == 2:
            arrivals[(words[0], words[1])] = None
        else:
            raise ConstraintsError("%s: '%s %s' not read" % (path, kind, text))
    return arrivals


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------
def clocks(commands):
    found = {}
    for command in commands:
        if command.name == "create_clock":
            name = command.options.get("-name", [None])[0]
            found[name] = {
                "period": command.options.get("-period", [None])[0],
                "waveform": tuple(command.options.get("-waveform", [])),
                "source": show(command.arguments[0]) if command.arguments else "none",
                "options": (tuple(sorted(command.flags)), tuple(sorted(
                    option for option in command.options if option not in ("-name", "-period", "-waveform")))),
            }
    return found


def delays(commands):
    """{(command, port, clock, flags): (delay, reference pin)}, one entry for
    each port of each command."""
    found = {}
    for command in commands:
        if command.name not in DELAYS:
            continue
        if len(command.arguments) != 2 or not isinstance(command.arguments[1], frozenset):
            raise ConstraintsError("%s: %s not read" % (command.where, command.name))
        clock = show(command.options["-clock"][0]) if "-clock" in command.options else "none"
        reference = show(command.options["-reference_pin"][0]) if "-reference_pin" in command.options else None
        flags = tuple(sorted(command.flags - {"-add_delay"}))
        for kind, port in command.arguments[1]:
            key = (command.name, port, clock, flags)
            if found.get(key, (command.arguments[0], reference)) != (command.arguments[0], reference):
                raise ConstraintsError("%s: a second %s of %s on %s" % (command.where, command.name, port, clock))
            found[key] = (command.arguments[0], reference)
    return found


def grouped(commands, names):
    found = {}
    for command in commands:
        if command.name in names:
            key = command.key()
            found[key] = found.get(key, 0) + 1
    return found


def compare(handoff, reference, arrivals, messages):
    problems = ["the timer said on reading the hand-off SDC: %s" % message for message in messages]

    # Clocks
    ours, theirs = clocks(handoff), clocks(reference)
    for name in sorted(set(ours) | set(theirs), key=str):
        if name not in ours:
            problems.append("clock %s: missing in the hand-off" % name)
        elif name not in theirs:
            problems.append("clock %s: not in the reference" % name)
        else:
            for item in ("period", "waveform", "source", "options"):
                if ours[name][item] != theirs[name][item]:
                    problems.append("clock %s: %s %s in the hand-off, %s in the reference" % (
                        name, item, show(ours[name][item]), show(theirs[name][item])))

    # Port delays
    ours, theirs = delays(handoff), delays(reference)
    moved, widest = 0, 0.0
    for key in sorted(set(ours) | set(theirs)):
        command, port, clock, flags = key
        label = "%s of %s%s on %s" % (command[4:].replace("_", " "), port, "".join(" " + flag for flag in flags),
                                      clock)
        if key not in ours:
            problems.append("%s: missing in the hand-off" % label)
            continue
        if key not in theirs:
            problems.append("%s: not in the reference" % label)
            continue
        (value, pin), (wanted, wanted_pin) = ours[key], theirs[key]
        if value != wanted:
            problems.append("%s: %s in the hand-off, %s in the reference" % (label, show(value), show(wanted)))
        if pin == wanted_pin:
            continue
        if pin is None or wanted_pin is None:
            problems.append("%s: reference pin %s in the hand-off, %s in the reference" % (label, pin, wanted_pin))
            continue
        at, wanted_at = arrivals.get((clock, pin)), arrivals.get((clock, wanted_pin))
        if at is None or wanted_at is None:
            missing = pin if at is None else wanted_pin
            problems.append("%s: no arrival of %s at reference pin %s" % (label, clock, missing))
            continue
        gap = abs(at - wanted_at)
        moved += 1
        widest = max(widest, gap)
        if gap > REFERENCE_PIN_PS:
            problems.append("%s: reference pin %s in the hand-off, %.2f ps from %s in the reference" % (
                label, pin, gap, wanted_pin))

    # Exceptions, case analysis and the rest, command by command
    counts = {}
    for names in (EXCEPTIONS, ("set_case_analysis",), OTHERS):
        mine, wanted = grouped(handoff, names), grouped(reference, names)
        for key in sorted(set(mine) | set(wanted), key=describe):
            if mine.get(key, 0) < wanted.get(key, 0):
                problems.append("%s: missing in the hand-off" % describe(key))
            elif mine.get(key, 0) > wanted.get(key, 0):
                problems.append("%s: not in the reference" % describe(key))
        for key, count in wanted.items():
            counts[key[0]] = counts.get(key[0], 0) + count

    inputs = sum(1 for key in theirs if key[0] == "set_input_delay")
    outputs = sum(1 for key in theirs if key[0] == "set_output_delay")
    exceptions = ", ".join("%d %s" % (counts[name], name[4:].replace("_", " ")) for name in EXCEPTIONS
                           if counts.get(name))
    others = sum(count for name, count in counts.items() if name in OTHERS)
    if not clocks(reference) or not inputs or not outputs:
        problems.append("the reference has %d clocks, %d input and %d output delays" % (
            len(clocks(reference)), inputs, outputs))
    summary = ("read by the timer without a message, and alike with the committed SDC as sign-off reads it: "
               "%d clocks (name, period, waveform, source), %d input and %d output delays by port, clock and "
               "edge, exceptions (%s), %d case analysis, %d other constraints; %d budgets against another "
               "register than the reference's, at most %.2f ps apart in clock arrival" % (
                   len(clocks(reference)), inputs, outputs, exceptions or "none",
                   counts.get("set_case_analysis", 0), others, moved, widest))
    return problems, summary
