from .irec_model import *
