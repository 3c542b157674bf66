"""Macros found by role: master name and instance path from the settings."""

import fnmatch

import settings


def plain(name):
    return name.replace("\\", "")


def macros_by_role(block, values):
    """Each role's one instance, or an error naming what was found."""
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    found = {}
    for role, spec in settings.table(values, "macro_roles").items():
        master, pattern = settings.tcl_list(spec)
        matches = [inst for inst in macros
                   if inst.getMaster().getName() == master
                   and fnmatch.fnmatchcase(plain(inst.getName()), pattern)]
        if len(matches) != 1:
            names = ", ".join(plain(inst.getName()) for inst in matches) or "nothing"
            raise SystemExit(f"macro role {role} ({master} {pattern}) matches {names}")
        found[role] = matches[0]
    placed = set(inst.getName() for inst in found.values())
    left_over = sorted(plain(inst.getName()) for inst in macros if inst.getName() not in placed)
    if left_over:
        raise SystemExit("macros without a role: " + ", ".join(left_over))
    return found


def find_port(block, name):
    """A port by its plain name, though odb keeps bus bits escaped."""
    escaped = name.replace("[", "\\[").replace("]", "\\]")
    return block.findBTerm(name) or block.findBTerm(escaped)


def find_pin(inst, name):
    """An instance pin by its plain name, escaped or not."""
    escaped = name.replace("[", "\\[").replace("]", "\\]")
    return inst.findITerm(name) or inst.findITerm(escaped)
