"""Command line of pardalote."""

import argparse
import importlib
import sys

from . import __version__
from .errors import InputError


class _Parser(argparse.ArgumentParser):
    # A usage fault is bad input too, so it gets the same single line and status 2.
    def error(self, message):
        sys.stderr.write(f"pardalote: {message} (see pardalote --help)\n")
        sys.exit(2)


COMMANDS = {
    "check": ("check", "main"),
    "analyze": ("analyze", "main"),
    "fix": ("fix", "main"),
    "apply": ("changes", "apply_main"),
    "feeds": ("feeds", "main"),
}


def parser():
    top = _Parser(prog="pardalote", description="Strengthen the power grid of a routed block.")
    top.add_argument("--version", action="version", version=f"pardalote {__version__}")
    commands = top.add_subparsers(dest="command", required=True, metavar="COMMAND",
                                  parser_class=_Parser)

    command = commands.add_parser("check", help="read and check every input, write nothing")
    command.add_argument("config", metavar="CONFIG")

    command = commands.add_parser("analyze", help="solve both nets and report hot spots and causes")
    command.add_argument("config", metavar="CONFIG")
    command.add_argument("--out", metavar="DIR")

    command = commands.add_parser("fix", help="the whole pass: new database, change list, report")
    command.add_argument("config", metavar="CONFIG")
    command.add_argument("--out", metavar="DIR", required=True)
    command.add_argument("--diagnostic-timing-off", action="store_true",
                         help="diagnostic only: admit every candidate without timing, to show how far the "
                              "remedies reach; the result is never one to sign off")
    command.add_argument("--diagnostic-ceiling", action="store_true",
                         help="diagnostic only: the timing guard, the batch budget and the hard stop off, so the "
                              "selection runs until no hot spot has a candidate left")

    command = commands.add_parser("apply", help="replay a change list on a database")
    command.add_argument("changes", metavar="CHANGES")
    command.add_argument("--db", metavar="IN", required=True)
    command.add_argument("--out", metavar="OUT", required=True)

    command = commands.add_parser("feeds", help="write the feed points as the judge's power sources")
    command.add_argument("config", metavar="CONFIG")
    command.add_argument("--out", metavar="FILE")
    return top


def _one_line(text):
    return " ".join(str(text).split())


def main(argv=None):
    args = parser().parse_args(argv)
    module_name, function_name = COMMANDS[args.command]
    try:
        try:
            module = importlib.import_module(f"pardalote.{module_name}")
        except ModuleNotFoundError as error:
            if error.name != f"pardalote.{module_name}":
                raise
            sys.stderr.write(f"pardalote: internal error: the {args.command} command is not built "
                             f"(no module pardalote.{module_name})\n")
            return 1
        status = getattr(module, function_name)(args)
    except InputError as error:
        sys.stderr.write(f"pardalote: {_one_line(error)}\n")
        return 2
    except KeyboardInterrupt:
        sys.stderr.write("pardalote: interrupted\n")
        return 1
    except Exception as error:
        sys.stderr.write(f"pardalote: internal error: {type(error).__name__}: {_one_line(error)}\n")
        return 1
    return 0 if status is None else int(status)
