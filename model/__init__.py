from .jsc_model import *  # noqa: F401,F403
from .jsc_model import __all__  # noqa: F401
