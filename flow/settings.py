"""Level settings for the Python steps, read through tclsh."""

import os
import subprocess

DUMP = r"""
source flow/platform.tcl
source [lindex $argv 0]
foreach name [lsort [info vars]] {
  if {$name in {argv argv0 argc env tcl_interactive tcl_version tcl_patchLevel tcl_library tcl_platform auto_path auto_index errorInfo errorCode}} {
    continue
  }
  if {[array exists $name]} {
    foreach key [lsort [array names $name]] {
      puts "[list ${name}($key)] [list [string map {\n { }} [set ${name}($key)]]]"
    }
  } else {
    puts "[list $name] [list [string map {\n { }} [set $name]]]"
  }
}
"""


def tcl_list(text):
    """Split a Tcl list (braces and plain words, no escapes)."""
    items = []
    position = 0
    while position < len(text):
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            break
        if text[position] == "{":
            depth = 1
            start = position + 1
            position += 1
            while depth:
                if text[position] == "{":
                    depth += 1
                elif text[position] == "}":
                    depth -= 1
                position += 1
            items.append(text[start:position - 1])
        else:
            start = position
            while position < len(text) and not text[position].isspace():
                position += 1
            items.append(text[start:position])
    return items


def load(path=None):
    path = path or os.environ["SETTINGS"]
    output = subprocess.run(["tclsh"], input=f"set argv [list {{{path}}}]\n" + DUMP,
                            text=True, capture_output=True, check=True).stdout
    values = {}
    for line in output.splitlines():
        name, value = tcl_list(line)
        values[name] = value
    return values


def number(values, name):
    return float(values[name])


def table(values, name):
    """A settings list of key-value pairs as a dict."""
    items = tcl_list(values[name])
    return dict(zip(items[0::2], items[1::2]))
