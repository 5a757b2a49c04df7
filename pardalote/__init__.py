"""Power grid strengthening for routed IHP SG13G2 blocks."""

__version__ = "2.2.0.dev0"
